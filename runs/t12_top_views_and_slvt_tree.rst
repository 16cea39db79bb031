T12: the top on extraction-timed views, with an SLVT tree
=========================================================

T12 rebuilds the top from its floorplan on the views of the routed partition P11 (unchanged since
S12), written again by the corrected ``flow/views.tcl`` of commit 9d8af1b, with the top's tree stage
of the same commit. ``make grt-top`` ran on 12 threads, ``make route-top`` on 13, and the stages after
it on 10.

The partition's views
---------------------

Flat on T11 at FF, hold from ``u_crossbar.req_deadline[109]`` into
``u_port_4/u_request_input.request_deadline[13]`` read -55.3 ps, where the top's ECO stage, timing the
partition by its FF view, read +5.1 ps on the same path. The two readings, term by term:

==========================================  ==========  ============================
term (FF, ps)                               flat        hierarchical, P11's FF view
==========================================  ==========  ============================
launch clock at the top's flop              263.6       263.6
data at the partition pin                   311.2       311.2
clock at the partition pin                  185.6       185.6
hold required at the pin                    170.9       110.6 (the view's arc)
slack                                       -55.3       +5.1
==========================================  ==========  ============================

``flow/views.tcl`` extracted the routed partition and wrote the SPEF, but wrote the timing model without
reading the SPEF back, so the model timed every internal path on pins alone. Rebuilt in a session of
its own, the view gives the shipped arc (110.57 ps) without the SPEF and 161.69 ps with it: the clock
to the capturing register 58.8 ps later, the data 7.9 ps later. That accounts for 51.1 ps of the
60.4 ps. A further 12.8 ps is the on-chip-variation derate, which ``write_timing_model`` does not carry
into the model (identical files with and without ``set_timing_derate``); the real slews at the pin take
back 3.5 ps. Over u_port_4's 130 core_clk inputs the P11 views read hold 9 to 62 ps better than flat
(median 51.6 ps), and 16 of them below zero where flat had 128.

Fixes, in commit 9d8af1b:

- ``flow/views.tcl`` reads the extraction back before it writes the model, and fails if a driver of a
  net with loads is left without parasitics. With the read left out it failed on 74,514 drivers; with
  it, the 385 drivers left are the tree's dummy loads, whose nets have no load.
- ``constraints/sch_top.func.sdc`` and ``sch_top.shift.sdc`` derate the partition's hold checks by 1.08.
  With the extraction-timed view and that derate, the 130 inputs of u_port_4 read within -12.3 to
  +4.0 ps of flat (median -2.3 ps).

The rebuilt SS view gives core_clk's clock-tree path as 266.1 to 313.4 ps, against 238.7 ps in P11's
old view and 274.0 to 304.9 ps in the measured latency.

Clock tree
----------

The top's own tree was LVT behind an RVT ``AO21x1`` test mux, and the partition's SLVT. Flat on T11 at
FF, the top's registers came 2.1 times earlier than at SS and the partitions' 1.4 times, so the two,
balanced at SS, stood 141 ps apart at FF on the path above (launch 263.6 ps, capture 405.0 ps). T12's
tree stage makes every clock cell of the top SLVT (test muxes ``AO21x2``, tree, trunks, delay and SRAM
branch buffers), clusters at most 12 registers within 30 um, splits the 24 leaves that still spread
over more than 60 um, and narrows the SRAM window to 45 to 80 ps before the registers' mean. The
balance loop, on the placement estimate (``4_cts.log``)::

    balance core_clk: partitions 494.9 ps, top 335.4 ps, difference 159.5 ps (FF 122.1 ps), 0 buffers
    balance core_clk: partitions 494.5 ps, top 501.2 ps, difference -6.7 ps (FF 15.5 ps), 8 buffers
    balance ring_clk: partitions 374.9 ps, top 382.5 ps, difference -7.6 ps (FF 15.0 ps), 4 buffers
    balance scan_clk: partitions 628.1 ps, top 627.5 ps, difference 0.6 ps (FF 29.1 ps), 11 buffers

The partitions' pins now come about 202 ps after the clock pin (T11: about 235 ps), and balanced at SS
the two sides stay within 15.5 ps at FF for core_clk. After its repairs the stage read setup +3.55 ps
and hold +7.87 ps, with 2,218 hold buffers.

Global and detailed route
-------------------------

A first T12 tree and global route, made on P11's old views before the view fault was found, stopped at
the stage's gate (``global-route gate: setup 9.29 ps, hold -19.00 ps``), at the intake register
``u_intake.input_length[0][21]`` behind a leaf that took 52 ps at FF. That run was set aside and the
top rebuilt from its floorplan on the rebuilt views, with the split leaves. Its global route passed::

    global-route gate: setup 26.77 ps, hold 10.01 ps, gate -15.0 ps

with 457 repeaters on 228 nets and 60 hold buffers after the first route, 100 repeaters on 87 nets
and 108 hold buffers after the second. The detailed route was clean in 29 min 36 s on 13 threads
(peak 17.3 GB, 653,891 um of wire)::

    iteration    0      1      2    3   4  5
    violations   6,844  1,305  902  24  1  0

Balance and ECO stages
----------------------

The balance stage first ran as in T11, the mean first and the pins' spread after it. Its spread moves
slowed the trunk once the mean had closed, and left the partitions' registers 18.3 ps after the top's
(core_clk 534.4 against 516.2 ps at SS). With the two steps in the other order::

    balance core_clk: before, partitions 518.3 ps, top 490.2 ps, difference 28.1 ps, pins 24.9 ps apart
    balance core_clk: partitions 534.4 ps, top 534.8 ps, difference -0.5 ps, pins 4.3 ps apart
    balance ring_clk: partitions 418.2 ps, top 402.6 ps, difference 15.7 ps, pins 7.2 ps apart
    balance scan_clk: partitions 667.1 ps, top 663.1 ps, difference 4.0 ps, pins 5.7 ps apart

with 29 threshold swaps (fresh session: setup +32.14 ps, hold -0.08 ps at SS). The ECO stage found 830
endpoints under its 4 ps hold target at SS, TT and FF; after 794 threshold swaps its fresh session
read::

    eco_apply: worst setup 32.25 ps, worst hold -23.10 ps after the swaps

The 595 endpoints left without a helping swap are the partitions' inputs: ``time_now`` (185 in the
first ECO run), ``gcl_rdata`` (144), ``scan_in`` (122), ``req_deadline`` (64), ``req_length`` (41) and a
few others, worst ``u_port_5/req_length[12]`` at -28.5 ps.

Flat on that database (views' netlists and FF SPEF, own check ``flat_timing``, func, FF), hold from the
top into the partitions is met (+0.9 ps; T11 -55.3 ps), as is hold inside the partitions (+4.2 ps);
only ten grant outputs miss, worst ``gnt_data[108]`` at -6.0 ps. Setup is +113.2 ps. The hierarchical
reading with the 1.08 derate is the more pessimistic of the two here.

Hold ECO trials on the routed top
---------------------------------

The swaps cannot reach the partition inputs left short, so a hold ECO with delay cells on the routed
database was tried as a stage of its own (script kept out of the flow): a delay cell (``HB1xp67`` to
``HB4xp67``, RVT) in front of each load pin under 4 ps, sized while setup kept 10 ps, then
``remove_fillers``, detailed placement of the new cells only, fill again, the cut nets' wires
destroyed, and ``detailed_route``. It chose 523 cells (391 ``HB1xp67``, 119 ``HB2xp67``, 11
``HB3xp67``, 2 ``HB4xp67``) with every endpoint at +4.05 ps or more on its estimate. Three trials
failed, so T12's final database comes from the ECO stage without them:

- With ``global_route -start_incremental`` and ``-end_incremental`` in the session (a trial on T11),
  every net got new guides and the router routed the whole top again over its old wires: 1,215,861
  violations at 70% of its first pass.
- With the global route left out, but the session's own extraction at its start, the same: the
  extraction rewrites the routed wires (it drops the router's patches, as ``flow/eco_apply.tcl``
  notes), and the router again found over a million violations.
- With the ECO stage's SPEF read instead of a new extraction, the router kept the old wires (882
  violations after its first pass, 90 after the second), then stopped with
  ``[ERROR DRT-1231] Pin u_time.port_time\[335\]$_DFF_P_/SE does not have access point``, on the
  scan-enable net ``net1965``, which had not been cut. With that net's wire destroyed too, the second
  attempt ran all 64 iterations and ended with 52 violations that it could not remove (Metal Spacing 8
  on M1 and 22 on M2, Short 15 on M2 and 1 on M3, CutSpcTbl 1 on V3 and 5 on V6); its DRC report was
  not written, since the report path was passed unexpanded. A probe on T11 with a single delay cell
  and no extraction kept its first pass at 43 violations.

Next: the cells placed away from the partition pins' access (the 52 markers were not located), or the
hold margin at the global route raised on the partition inputs, so that the routed top needs no
delay cells.

Flat checks on T12
------------------

The own checks ran flat on T12's final database (from the ECO stage) with P11 in its eight places,
reading the views' netlists and SPEF (``build/sch_port/views`` and ``build/sch_top/views``), two
sessions at a time of 3 threads beside the whole run S13.

Flat timing (``scripts/flat_timing.tcl``):

=====  ======  ===========  ================================================================
mode   corner  setup, ps    hold, ps
=====  ======  ===========  ================================================================
func   SS      +22.8        -1.5 on 1 endpoint (``u_intake.input_stream[1][27]`` D)
func   TT      +91.5        +11.3 (``FLAT TIMING PASS``)
func   FF      +118.2       -1.2 on 1 (``gnt_data[108]``)
shift  SS      +1,674.8     -8.5 on 3 (``u_intake.input_stream[1][27]`` D)
shift  TT      +2,635.0     +9.3 (``FLAT TIMING PASS``)
shift  FF      +3,170.9     -22.6 on 279: 241 top to partition (worst -20.8 ps,
                            ``u_port_6/u_control.u_gcl_arbiter.return_data[23]`` D), 38 inside
                            the top (``gnt_data[108]``)
=====  ======  ===========  ================================================================

On T11 hold had failed by -55.3 ps (775 endpoints) in func at FF and by -83.2 ps (1,028) in shift.
Hold inside the partitions is met everywhere (+4.2 ps at FF).

Clock report (``scripts/clock_report.tcl``, SS)::

    domain               sinks  SRAMs   first ps    last ps  skew ps  last sink
    core_clk             86848     12      537.5      617.3     79.8  u_time.port_time[95]$_DFF_P_/CLK
      in top              5712     12      537.5      617.3     79.8
      in u_port_N        10142      0      555.3      594.5     33.8  (the eight copies)
    port_clk_N             376      0      194.1      202.2      7.2
    ring_clk              1575      0      409.9      462.5     52.6
    scan_clk             91431     12      672.3      755.1     82.8  (shift)
    core_clk: insertion 617.3 ps at u_time.port_time[95]$_DFF_P_/CLK, limit 600.0

core_clk skew is met with the SRAMs' early branch counted (T11: 159.3 ps), and so are ring_clk,
port_clk and scan_clk. Insertion misses by 17.3 ps at the top's latest register. The partitions'
registers sit about 41 ps later in place than the partition's own latency at SS puts them (pins at
about 244 ps plus 290.4 ps), and the top's registers, balanced to that figure, spread up to 617.3 ps.
The script no longer holds scan_clk to the 600 ps limit, which the requirements set for the
functional clocks only.

Run S13: the top's whole sign-off run on T12
--------------------------------------------

``make signoff-top SIGNOFF_JOBS=10`` (commit dad9314 with the stale row ``sch_top:clocks`` still in
the pending file) ran every check on T12 with the partition of S12 in 55 minutes, DRC taking most of
it::

    SIGNOFF FAIL sch_top (not signed off): 24 passed; failed: drc, clocks, levels; open: slack, electrical

The three failures are each ``nothing fails under the pending row ...: remove the row``: the top's DRC
is clean (the M5.S.1 markers of S2 are gone), its TT clock slew is met (T9 had 82.9 ps on 4 pins), and
the level check passes against S12 on the same GDS and RTL. The rows are removed. Open under their
rows:

==================  ===========================================================================
check               S13
==================  ===========================================================================
slack               setup met everywhere (+33.98 ps at worst). Hold in func: -1.9 ps at SS on 1
                    endpoint and -2.3 ps at FF on 2, from ``req_data`` ports into
                    ``u_intake.input_stream``. In shift: -20.1 ps at SS (11 endpoints, the same
                    intake inputs), -8.3 ps at TT (8), -22.7 ps at FF (422), worst
                    ``u_crossbar.req_length[82]`` into ``u_port_5/req_length[12]``
electrical          2 pins over the slew limit in both modes: ``place7247/A`` 383.1 ps and
                    ``place7239/A`` 370.8 ps at SS (limit 320)
==================  ===========================================================================

The shift misses at FF run from the top's registers, clocked through the scan_clk gate
(``AND2x2``, RVT) and eleven balance buffers that the balance stage swapped from SLVT to LVT and RVT,
into the partitions, whose scan tree is SLVT: at FF the top's side comes early again, as the LVT tree
did on T11. Next: the scan gate in SLVT, the balance stage's slower moves made by delay in SLVT cells
rather than by threshold, the intake's request inputs held at the global route with a larger margin,
and a slew repair on the extracted top; then S14.

Own checks: cell mix and TT hold report
---------------------------------------

``scripts/cell_mix.tcl`` and ``scripts/hold_report.tcl`` on P11 and T12 (views' netlists and TT
SPEF)::

    level        cells     SLVT  SLVT %     area um2     hold     hold um2  hold %
    sch_port     74247     8396   11.31      10581.6     7150        521.2    4.93
    sch_top      36040     2867    7.96       5483.7     2386        243.5    4.44
    CELL MIX PASS
    HOLD REPORT PASS

The TT hold report passes at both levels in both modes (T11 failed in shift).

What was not run
----------------

The routed scan shift simulation (``make scan-sim-routed``) and the four-state simulation were not
run on T12. A whole ``make signoff`` from a fresh clone was not run.
