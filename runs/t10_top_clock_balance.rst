T10: the top balanced to the partition's measured clock latency, its clock nets on M6 and M7
==========================================================================================

T9 (record T9) left the top's flops 110 to 230 ps before the partitions' flops, flat at SS, where its
balance loop had them level. Two probes on T9's routed database and on P9's routed partition, before
any change, found two causes.

The partition's internal latency
--------------------------------

The balance loop added to each partition pin's arrival the midpoint of the ``min_clock_tree_path``
and ``max_clock_tree_path`` values of the partition's SS Liberty view. Measured on the routed
partition itself (P9 after its ECO stage, its SS extraction, an ideal edge at the pin, each register's
arrival taken midway between early and late as the port budgets take it), the registers come much
later than those values say:

==========  ==========  ==============================  ==========================================
clock       registers   view: min / max tree path       measured: first, mean, last
==========  ==========  ==============================  ==========================================
core_clk    10,142      192.8 / 288.5 ps (mid 240.6)    285.0, 329.2, 353.2 ps
scan_clk    10,687      273.6 / 381.9 ps (mid 327.7)    423.1, 466.1, 491.3 ps
ring_clk    169                                         171.0, 173.1, 175.7 ps
port_clk    376                                         190.8, 195.4, 204.6 ps
==========  ==========  ==============================  ==========================================

So T9's top was balanced about 89 ps (core_clk) and 138 ps (scan_clk) too early, before any error of
the estimate. The sign-off run of the partition agrees with the measurement (S8: core_clk's port
registers at 338.5 ps on average at SS, with the clock's driving cell in front of the pin).
``flow/latency.tcl`` now writes these figures for each corner (``make latency-port``, files
``sch_port_CORNER.latency`` beside the views), and the top's tree stage reads the SS mean.

The trunks' layers
------------------

The tree stage and the balance estimate clock wires on M6 (11.9 ohm/um). The global route had M4 to M7
open to clock nets, and T9's trunks took M4 (20.3 ohm/um) on most nets:

::

    net                                  routed length by layer (um)
    core_clk_trunk_0_423_west_net        M4 102.5   M5 7.5
    core_clk_trunk_1_216_net             M4 183.8   M6 23.2
    core_clk_trunk_1_631_net             M6 206.9
    core_clk_trunk_2_112_net (and _320,  M3 11.0    M4 103.7
      _527, _734)
    ring_clk_trunk_1_615_net             M4 206.5
    ring_clk_trunk_1_201_net             M6 190.4

With extraction (S9's SS parasitics, the top on the partition's views) the eight core_clk partition
pins came at 287.8, 324.8, 294.2, 337.8, 322.2, 288.7, 334.4 and 293.6 ps at SS (50 ps apart, since
the two halves of a level took different layers), and the ring_clk pins at 288.8 to 358.3 ps. The top's
flops came at 461.5 ps on average (core_clk) and 355.3 ps (ring_clk).

Changes (commit 25a5885)
------------------------

* The top's tree and global-route stages have scripts of their own (``flow/sch_top/cts.tcl``,
  ``flow/sch_top/route_global.tcl``), so that a top change no longer sends the partition back to its
  four-hour tree stage; the shared scripts keep their unused top branches until then.
* The balance loop takes the partition's latency from ``sch_port_ss.latency``.
* The top's clock nets route on M6 and M7 (``set_routing_layers -clock M6-M7``), where they are
  estimated.
* The top's clock leaves are at most 40 um across (``-sink_clustering_max_diameter 40``, 16 sinks),
  against T9's leaf of 140 um that broke the clock slew limit in S9.
* Nets over 150 um get repeaters in the top's repairs (``-max_wire_length 150``): S9's worst slew pin
  was an INVx3 driving 234 um of wire to ``u_port_0/req_length[11]``.
* The top's final database comes from the ECO stage (threshold swaps in place on the extracted
  routed database), as the partition's does.

Run T10
-------

``make gds-top views-top sdc-top NUM_CORES=12`` from the placed T9 database (floorplan and placement
unchanged), commit 25a5885.

Tree stage, balance at SS on placement parasitics::

    balance core_clk: partitions 562.8 ps, top 484.9 ps, difference 77.9 ps
    balance core_clk: partitions 562.5 ps, top 557.4 ps, difference 5.1 ps   (3 BUFx4)
    balance ring_clk: partitions 408.4 ps, top 407.1 ps, difference 1.4 ps
    balance scan_clk: partitions 701.6 ps, top 559.5 ps, difference 142.1 ps
    balance scan_clk: partitions 702.1 ps, top 705.0 ps, difference -3.0 ps  (6 BUFx4)

1,838 hold buffers at the tree stage (T9: 2,268). Global route: setup +2.34 ps, hold +8.35 ps (SS and
FF, global-route parasitics), 419 repeaters for 149 long wires and 99 slew pins before the route, 67
after it, 379 hold buffers in all there.

Detailed route: 45 minutes on 12 threads (peak 16 GB), 0 violations. The trunks' first two levels now
lie on M6 (``core_clk_trunk_1_216_net`` 206.9 um of M6, the four level-0 nets about 103 um of M6 each).
The last level, which drives two partition pins from a BUFx12f, still runs 103.7 um on M4 and 11 um
on M3 on every clock, although its net is a clock net like the others; since all 24 such nets are
alike, it adds delay but no spread.

Extracted, the routed T10 at SS (the top on the partition's views, the ECO stage's extraction of
``5_2_route.odb``):

::

    core_clk partition pins   u_port_0..7: 268.0 267.8 263.2 264.7 251.8 250.1 231.0 228.9 ps
                              (T9: 287.8 to 337.8 ps); the top's flops 533.6 ps on average
    ring_clk partition pins   245.4 to 281.2 ps; the top's flops 378.0 ps on average
    at FF                     core_clk pins 155.7 to 187.9 ps, the top's flops 307.2 ps

So the pins came 20 ps later than the balance estimate on average, and 39 ps apart: along the trunk
(SS), the west level-1 buffer's output at 190.5 ps against the east one's at 172.0 ps, and from the east
level-1 buffer the wire to its western load took 32.5 ps against 14.2 ps to its eastern one. The top's
flops came 23 ps earlier than estimated. With the partition's mean latency added, the partitions' flops
are about 48 ps (core_clk) and 60 ps (ring_clk) after the top's on average, against 110 to 230 ps on
T9; and the same arrival spread inside the partition (285 to 353 ps) comes on top of the pins' spread.

ECO stage on T10 (commit 25a5885 chained it into the top's flow): before its swaps, on the extracted
routed database at SS, TT and FF, setup -10.55 ps and hold -29.87 ps (T9 on its extraction in S9: hold
-72.9 ps at FF in func, -82.3 ps in shift). It made 277 swaps (24 of them on clock edges) and left 98
endpoints under its 4 ps hold target that no swap helped, nearly all the partitions' ``time_now`` and
``req_length`` inputs on the late west pins (worst ``u_port_0/time_now[42]``, -17.07 ps at FF). The
stage then stopped on its own final check, worst setup -1543.00 ps on one endpoint. Applying the same
277 swaps to ``5_2_route.odb`` in a fresh session with the same extraction gives setup +0.69 ps at
worst, so the figure comes from the state of the ECO session after its trial swaps and undos, not from
the swaps; the cause is not found yet. The top's final database therefore comes from the detailed
route again (as on T9), without the ECO's swaps.

What was not run
----------------

The build machine was replaced after T10's detailed route and before its final database, views, whole
sign-off run (S10) and own flat checks were made, so every build folder of P9 and T10 was lost. T10 has
no whole sign-off run, no flat clock report and no flat timing; its figures above are the tree
stage's, the global route's, the detailed route's and the two probes' on its extraction, from the
session's logs before the loss. A probe of a top-only balance step after the detailed route (threshold
swaps on the trunk buffers and the top's side, judged on the extraction) took the core_clk pins from
39.1 ps apart to 5.7 ps apart with five swaps; it was not made a stage before the loss, and its script
went with the build folder.

Next, on the rebuilt partition (run P10, the committed flow of P9 rebuilt from the sources): the top
again on its views with commit 25a5885's tree stage, a balance step after the detailed route on the
extraction, then S10 and the flat checks.

After T10: the balance stage and the ECO verdict
------------------------------------------------

Two flow changes follow from T10 (commit after 893b6ee), for the next top:

* ``flow/sch_top/balance.tcl`` (``make balance-top``, between the detailed route and the ECO stage):
  on the routed top's extraction at SS, for core_clk, ring_clk and scan_clk, first the partitions'
  mean (pins plus the partition's measured latency) against the top's flops' mean, by one threshold
  step at a time on buffers that all pins or all top flops see (trunk head, each trunk level as a
  whole, the balance buffers), then the pins' spread by single trunk buffers; a move stays only if
  its figure improves. Its swaps are applied by ``flow/eco_apply.tcl``.
* The ECO stage's setup verdict moved to ``flow/eco_apply.tcl``, which applies the swaps in a fresh
  session, extracts the swapped database again and fails (deleting its output) if setup is missed.
  The ECO session reports its own figure only. The partition's swaps are not changed by this.

Trial of the balance stage on an unrouted top (the CI trial's top placed on the floorplanned
partition's abstract, its tree built by ``flow/sch_top/cts.tcl`` up to ``4_1_tree.odb``, a latency
file with P9's figures, placement parasitics through SPEF, ``BALANCE_PARASITICS=placement``), 2 min
on 2 threads::

    balance core_clk: partitions 575.8 ps, top 583.3 ps, difference -7.5 ps, pins 2.6 ps apart
    balance core_clk: core_clk_trunk_head slower, difference -7.5 to 2.6 ps
    balance ring_clk: ring_clk_trunk_head slower, difference -5.9 to 4.3 ps
    balance scan_clk: scan_clk_trunk_head slower, difference -12.3 to -2.1 ps
    balance scan_clk: scan_clk_trunk_0_408_west faster, pins 7.8 to 6.8 ps apart
    balance: 4 cells swapped

The ring_clk pins stayed 8.0 ps apart: the spread is between the two pins of one last-level buffer,
which no threshold step moves apart. The first trial held the placement estimate in the session, and
a swap and its undo left ring_clk's western pins at 235.2 ps against 261.4 before (the estimate of the
swapped cell's nets was dropped); through SPEF the same swap and undo give 261.4 ps back exactly, so
the stage reads its parasitics from SPEF in both modes. Arrivals found for one vertex alone
(``sta::vertex_worst_arrival_path``) were not updated after a swap, so each reading is a full update.
On the same unrouted database, ``flow/eco_apply.tcl`` with the trial's swaps (its extraction replaced
by the placement estimate in a test copy) reported worst setup -84.18 ps, failed and deleted its
output, which is its verdict seen to fail on a bad input. Neither stage has run on a routed top.
