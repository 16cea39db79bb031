T13: the top with its clock estimate corrected toward extraction
================================================================

T13 rebuilds the top from synthesis on the views of P11 (unchanged since S12), with the flow of commits
a44494f and 3def92c. ``make gds-top views-top`` ran on 13 threads. Its constraints changed, so synthesis,
floorplan and placement ran again; they gave the netlist and placement of T12.

Why T12 missed hold after routing
---------------------------------

T12 balanced the top's registers against the partitions' on the placement estimate, repaired hold on
the global-route estimate, and after the detailed route found the partitions' registers 28 to 49 ps
late at SS (balance stage). The balance stage made that up with LVT and RVT swaps on the top's balance
buffers, and the ECO stage left -23.1 ps of hold into the partitions. Two probes on T12's databases
(scripts kept out of the flow) measured where the estimate and the extraction part.

Mean clock arrival on T12's ``5_1_grt.odb`` (placement and global-route estimates, clock wires on M6)
and on the extraction of its detailed route, in ps. "Pins" is the mean over the eight partition pins;
"tree" is the top's registers' mean less the arrival at the clock mux's input:

=========  ======  ======================  ======================  ======================
clock      corner  pins: place / GR / ext  tree: place / GR / ext  partitions - top: ext
=========  ======  ======================  ======================  ======================
core_clk   SS      206.3 / 203.2 / 227.9   325.5 / 331.1 / 307.9   +28.1
core_clk   FF      147.6 / 144.5 / 168.4   219.5 / 226.0 / 211.0   +48.1
ring_clk   SS      208.1 / 205.3 / 238.8   289.4 / 289.8 / 263.4   +48.7
ring_clk   FF      149.5 / 146.5 / 178.3   193.0 / 194.1 / 177.8   +62.0
scan_clk   SS      207.3 / 203.6 / 241.8   391.5 / 397.2 / 372.6   +48.7
scan_clk   FF      148.8 / 145.3 / 180.9   257.9 / 264.5 / 248.6   +75.3
=========  ======  ======================  ======================  ======================

The trunks, long M6 wires run side by side along the channel, extract at 13.4 ohm/um and 0.198 fF/um
(33 nets, 4,143 um, 91% on M6) against M6's 11.9 ohm/um and 0.176 fF/um in the platform's table; the
three trunks' level-one nets carry 42, 47 and 52 fF for the same 208 um. Stage by stage on the path to
``u_port_3/core_clk``, the estimate is within 2 ps up to the repeaters and 7 to 9 ps short at each of
the last two levels. The top's tree of short nets (0.162 fF/um extracted) is the other way: each of its
eleven levels extracts 1 to 3 ps faster than estimated. The balance buffers ahead of the mux extract
within 1 ps of the estimate.

Fitting the clock wire's RC to the trunks alone (13.4 ohm/um, 0.198 fF/um for every clock net) brought
the trunk within 2 ps but made the tree 36 ps slower than extracted, which would have left the same
error the other way; it was tried in the first T13 tree run and taken out.

The balance stage's swaps were also measured at both corners: a trial of ``flow/sch_top/balance.tcl``
with SS and FF loaded, on T12's routed database, gave 3.7 ps at SS and 0.9 ps at FF for each LVT swap
on a BUFx4 of the top's balance chain. Balanced at SS by those swaps, T12's partitions stood 36.8 ps
after the top's registers at FF.

Changes
-------

- ``flow/sch_top/clock_correction.tcl`` (new): timing derates on the trunks' cells and wires and on
  the top trees' cells and wires after each mux, by the extracted-to-estimated ratio above (the mean
  of SS and FF): trunks 1.123, 1.170 and 1.191 on the placement estimate and 1.143, 1.190 and 1.216 on
  the global-route estimate (core_clk, ring_clk, scan_clk); trees 0.954 and 0.915 (placement) and
  0.932 and 0.912 (global route) for core_clk and ring_clk. Applied to T12's ``5_1_grt.odb`` the
  corrected estimates come within 4 ps of the extraction at both corners (core_clk pins 230.6 ps at SS
  against 227.9 ps extracted, the top's registers 493.8 against 490.2 ps). The tree stage applies it
  before its balance, the global-route stage before each of its repairs.
- ``flow/sch_top/cts.tcl``: every gate on a clock port net takes its SLVT cell (the scan gate
  ``AND2x2`` was RVT); the balance places the top between SS and FF (the average of the two
  differences), so that the trunks' wires, which keep their delay at FF, are shared out between the
  corners; a tree buffer whose loads sit together far from it moves among them instead of getting a
  second buffer there (four nets); the constraints are read once against the built tree.
- ``constraints/sch_top.flow.sdc``: the shift mode's budgets on the functional pins (S13 missed hold
  by -20.1 ps at SS in shift from ``req_data``, which the flow had never timed).
- ``flow/sch_top/route_global.tcl``: repeaters on nets over 100 um before the global route (S13's two
  slew pins were 140 um nets, 122 um of them on M2), 150 um on global-route parasitics, slew margin 30
  and hold margin 15 ps in the repair on global-route parasitics.

Tree stage
----------

``4_cts.log``, on the corrected placement estimate::

    balance core_clk: partitions 518.7 ps, top 526.8 ps at SS, difference 4.4 ps (SS -8.1 ps, FF 17.0 ps), 10 buffers
    balance ring_clk: partitions 408.7 ps, top 429.9 ps at SS, difference -6.3 ps (SS -21.1 ps, FF 8.5 ps), 8 buffers
    balance scan_clk: partitions 666.0 ps, top 677.2 ps at SS, difference 5.0 ps (SS -11.2 ps, FF 21.2 ps), 15 buffers

(T12 on the uncorrected estimate: 8, 4 and 11 buffers.) After its repairs, 2,122 hold buffers: setup
+2.73 ps, hold +7.67 ps.

Trials of the tree on the placed top, measured on the corrected estimate before the SRAMs and trunks
join (core_clk registers of the top, ps from the mux's input at SS):

==============================================  ======  ======  ======  =====  =========
tree                                            median  p95     p99     max    max-mean
==============================================  ======  ======  ======  =====  =========
T12's (second buffer among far loads)           313.1   325.3   335.6   345.2  31.0
T13's (driver moved among far loads)            313.0   324.0   332.8   342.5  28.8
T12's without ``-balance_levels``               313.1   325.3   335.6   345.2  31.0
T12's with BUFx24 in the buffer list            349.0   362.4   375.0   384.1  33.4
T12's with clusters of 8 within 20 um           317.2   331.1   339.8   352.1  33.6
==============================================  ======  ======  ======  =====  =========

The latest registers left sit behind leaf buffers 60 to 120 um from their parents (``gnt_data`` under
``clkbuf_6_7_0`` and ``clkbuf_6_9_0``, ``u_time`` under ``clkbuf_6_3_0``, split leaves), whose wires
take 37 to 47 ps where a leaf next to its parent takes about 25 ps. A trial that moved each leaf more
than 12 ps after the median onto the net above its parent made the latest leaf later (367.3 to
378.6 ps), since up to eight leaves landed on one net; it was stopped and taken out.

Global route
------------

The first repair (placement estimate, 100 um) put 1,996 repeaters on 1,664 nets and 48 hold buffers.
The repair on global-route parasitics at 100 um had not finished its first pass after 20 minutes and
was stopped; at 150 um it put 75 repeaters on 41 nets, then 1,281 hold buffers against the 15 ps
margin (1,274 endpoints, worst +1.85 ps before it)::

    global-route gate: setup 7.41 ps, hold 2.26 ps, gate -15.0 ps

Detailed route, balance and ECO stages
--------------------------------------

The detailed route was clean in 23 min on 13 threads (peak 17.4 GB, 654,864 um of wire)::

    iteration    0       1      2      3   4  5  6
    violations   11,247  1,586  1,163  25  6  6  0

On the extraction, before any swap, the partitions' registers against the top's at SS (balance stage;
the tree stage's corrected estimate in brackets)::

    balance core_clk: before, partitions 524.4 ps, top 535.1 ps, difference -10.7 ps, pins 12.7 ps apart   (-8.1)
    balance ring_clk: before, partitions 412.9 ps, top 431.1 ps, difference -18.2 ps, pins 23.2 ps apart   (-21.1)
    balance scan_clk: before, partitions 666.3 ps, top 690.0 ps, difference -23.7 ps, pins 14.6 ps apart   (-11.2)

(T12: +28.1, +48.7 and +48.7 ps.) The stage closed the pins' spread and the mean with 12 swaps, all on
trunk cells and none on the top's side (core_clk -3.6 ps, ring_clk +0.8 ps, scan_clk -1.8 ps), in
5 minutes where T12's 29 swaps took 28. The ECO stage found 206 endpoints under its 4 ps hold target
at SS, TT and FF (T12: 830) and swapped 237 cells; its fresh session read::

    eco_apply: worst setup 18.57 ps, worst hold -3.18 ps after the swaps

The ECO session's own last reading (setup -6,701 ps) is not a figure: as in earlier runs, only the
fresh session's reading counts. The endpoint left is ``u_intake.input_arrival[0][41]``, fed from the
``req_data[97]`` port through ``wire15952``, a path that starts at a port, where the stage has no
clock edge to move.

Whole run S14 and own checks
----------------------------

``make signoff-top SIGNOFF_JOBS=10`` on T13 (76 min): **SIGNOFF FAIL**, 27 checks passed; failed:
electrical, only because nothing failed under its pending row any more (the row is removed); open:
slack. DRC, LVS, routing, clocks, macros, IR and the level check pass. Slack at worst, ps:

=====  ======  ======  ======
mode   SS      TT      FF
=====  ======  ======  ======
func   +24.6   +15.2   +4.6
shift  +9.5    +5.5    -1.0
=====  ======  ======  ======

(hold; setup +20.1 ps at worst). The shift FF miss is 2 of 20,422 endpoints, -1.9 ps in all:
``req_data[97]`` into ``u_intake.input_arrival[0][41]``, whose leaf ``clkbuf_leaf_57`` hangs on
``clkbuf_6_20_0`` with 54 fF of load and comes 34.3 ps after it. A probe on the final database (shift
constraints, FF, its SPEF) swapped that register from LVT to RVT: the endpoint passes and the worst
hold becomes -0.86 ps on the other one. A second probe swapped both endpoints
(``u_intake.input_arrival[0][41]`` and ``u_intake.input_length[0][21]``) to RVT, timed at SS and FF
on the views' SPEF with the mode constraints: shift at FF went from -1.80 to +0.28 ps of hold, shift
at SS from +9.5 to +10.8 ps, and func and the setup figures did not move. Both stay probes; the final
database is T13's.

Own checks on T13 and P11, on the views' netlists and SPEF:

- ``flat_timing``: setup met everywhere (+22.5 ps at SS in func); hold met in func at SS, TT and FF
  (+24.6, +14.1, +4.2 ps) and in shift at SS and TT (+16.5, +14.1 ps); missed in shift at FF by
  -2.2 ps on 3 endpoints into ``u_port_4/time_value`` (-4.9 ps in all). T12: -1.5, -1.2, -8.5 and
  -22.6 ps (279 endpoints).
- ``clock_report`` (SS): core_clk 536.6 to 614.4 ps, skew 77.7 ps with the SRAMs counted (met),
  insertion missed by 14.4 ps at ``u_intake.input_egress[0][8]`` behind the split leaf of
  ``clknet_leaf_40`` (T12: 617.3 ps); the partitions' registers 551.4 to 592.7 ps; ring_clk 49.5 ps
  of skew, scan_clk 92.5 ps (met). The shift report passes.
- ``hold_report`` (TT): PASS in both modes; ``cell_mix``: PASS, the top 7.70% SLVT and 6.06% hold
  buffers (352.2 of 5,809.1 um2; T12 4.44%), the partition unchanged.

CI: ``.ci/run`` from a fresh clone of commit 3def92c with an empty HOME passed in 21 min 57 s beside
T13's balance and ECO stages ("make ci: every step passed").

Open
----

- Hold in shift at FF: -1.0 ps on 2 endpoints (S14), -2.2 ps on 3 flat. Next: a scripted ECO stage on
  the routed top that swaps the port-fed intake registers (the probe's two swaps), a delay on the flat
  ``u_time.port_time`` to ``u_port_4/time_value`` paths, and the heavy leaf parent ``clkbuf_6_20_0``
  split in the tree stage.
- core_clk insertion 614.4 ps flat (limit 600): the top's latest registers sit behind leaves 60 to
  120 um from their parents, split leaves among them. Next: split leaves placed toward their parents,
  or a second split level for the spread ``gnt_data``, ``u_time`` and ``u_intake`` clusters.
- The clock correction's factors come from T12 and hold while the tree and trunks keep their build;
  T13's extraction gives the next fit (its errors: 2.6, 2.9 and 12.5 ps at SS).
