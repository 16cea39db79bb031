P10: the partition rebuilt from the committed flow after the machine was replaced
==================================================================================

The build machine was replaced after run T10, and every build folder went with it. P10 rebuilds the
partition with ``make latency-port gds-port sdc-port NUM_CORES=12`` from a clean build folder, on the
partition flow of P9 (commit f8707e1; no partition script up to the detailed route has changed since),
started at commit 893b6ee. P9's stages ran at other thread counts (global route on 10 threads), so P10
is a new run, not a repeat.

Stages, on 12 threads
---------------------

==============  =============  ==========================================================================
stage           time           result
==============  =============  ==========================================================================
synthesis,      11:18 - 12:00  placed, 75,118 cells, 9,641 um2 (57%)
floorplan,
placement
clock tree      12:00 - 12:29  estimate: setup +20.97 ps, hold +6.58 ps (SS, TT, FF); 10,643 um2 (63%);
                               39 delay buffers from the tree builder
global route    12:29 - 13:04  no overflow; setup -5.39 ps, hold -50.70 ps at FF after its repairs
                               (372 hold buffers on 360 endpoints); P9 had -12.4 ps here
detailed route  from 13:04     at 16:40 still in its stubborn-tiles iterations with 1 violation left;
                               stopped by the end of the session, so P10 has no routed database
==============  =============  ==========================================================================

The detailed route was started by the chained make target although hold was 50.7 ps short at the
global route, which the flow's own rule (start the detailed route only with timing nearly met) does not
allow; the make chain has no gate for it.

Hold at the global route
------------------------

Every one of the worst hold paths is a shift hop of the head table into slot 58, whose gated clock
comes late (``route.rpt``, FF)::

    u_head_table.g_slot[57].transmit[10] -> g_slot[58].transmit[10]   -50.70 ps
      launch: g_slot[57].u_gate.u_icg/GCLK 145.16 ps, flop CLK 192.72 ps
      capture: g_slot[58].u_gate.u_icg/GCLK 202.38 ps, flop CLK 314.77 ps (67 ps on its leaf)

Route-guide lengths of the clock nets on ``5_1_grt.odb`` (sum of guide boxes, so an over-count, but
comparable between nets) show the slot leaves of the head table detoured, on M2 and M3 among the data
wiring: ``clknet_2_3__leaf_u_head_table.g_slot[56].slot_clock`` and ``..g_slot[58]..`` 265 and 259 um
for 42 and 43 um of pin span (other slot leaves 120 to 180 um). The level-0 nets of the slots run on
M4 and M5, the leaves mostly on M2 and M3 although the global route gives clock nets M4 to M5: the
leaves are routed like signal nets. This is the same cause as S8's clock slew row (slot 57's leaf on
P9); on P10 it falls on other slots.

The partition's clock latency
-----------------------------

The closure plan asks for at most about 300 ps from the pin to every register at SS with 50 ps of
spread; P9 had 285.0 to 353.2 ps routed. On P10's tree (placement estimate, clock wires as M5, SS),
core_clk reaches its 10,142 registers 300.5 to 364.5 ps after the pin (mean 344.3 ps). The clock path
to the latest register::

    core_clk (in)                                          4.7 ps
    _122608_ AO21x2_ASAP7_75t_R (the test mux)            42.1
    core_clock_root BUFx24 (beside the pin)               70.4
    core_clock_root_centre BUFx24 (centre of the sinks)  113.6
    delaybuf_26 .. delaybuf_29, clkbuf_regs_0 (BUFx12)   218.8   (five buffers, 105 ps)
    five tree levels to the leaf                         369.6

The ungated registers wait behind about 105 ps of delay buffers that the tree builder inserts to meet
the gated subtrees (centre, three levels, the slot's clock gate, two levels: about 276 to 330 ps).
Trials on P10's placement, up to the built tree, measured the same way:

==============================================  ==========  ==========================  ======
trial                                           mean ps     first - last ps             delay
                                                                                        buffers
==============================================  ==========  ==========================  ======
P10 as built                                    344.3       300.5 - 364.5               39
test mux in SLVT                                330.0       286.2 - 350.3               41
test mux in SLVT, -delay_buffer_derate 0.5      330.0       286.2 - 350.3               41
test mux in SLVT, -delay_buffer_derate 0.7      same as 0.5                             41
test mux in SLVT, -delay_buffer_derate 0        not measured; the builder again put in  41
                                                41 delay buffers
==============================================  ==========  ==========================  ======

The SLVT mux takes 14 ps off every register; the tree builder's derate option does not change its
delay buffers here. So the 300 ps target needs the gated subtrees shallower (their clock gates nearer
the root) or the ungated tree built without the delay buffers and the spread closed otherwise; neither
has been tried. These trials are not in the flow.

What stands
-----------

P10 ended at its detailed route. The partition's routed layout, views and whole run are for the next
session, which, unless the build folder survives, starts again from synthesis.
