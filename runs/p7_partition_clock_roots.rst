P7: the partition's clock roots at its pins
===========================================

Flat on the routed top of run T3 the partitions' flops came 320 to 380 ps after their clock pins,
against about 206 ps in the partition's own views, because each clock pin drove a 90 um wire to a
clock mux (``AO21x1``) that the placer had put near the partition's middle. P7 places the partition
again with that structure changed, together with the other partition items of run S3:

=====================================  =========================================================
change                                 report that asks for it
=====================================  =========================================================
each clock's mux, and the gate that    T3 flat clock report; S3: the port's driver gives 79 ps and
joins scan_clk and test_mode, fixed    a 158 ps slew at ``core_clk`` into the 90 um wire, and the
beside its pin (``flow/sch_port/``     ``AO21x1`` adds 76 ps
``clock_roots.tcl``, ``cts.tcl``)  
a ``BUFx24`` beside each mux and one   first P7 tree: rooted at the edge, the clock-gated subtrees
at the centre of its sinks as the      came 80 ps after the ungated flops (``cand_wire[2]`` to
tree's root; SLVT clock buffers        ``g_slot[52].transmit[15]``, hold -34.4 ps before repair)
shift budgets on the functional pins   S3: hold -12.0 ps in shift on 53 ring inputs, which the flow
in the flow constraints; chain inputs  did not time on scan_clk; the chain inputs' delay cells
counted from the mean scan flop        (about 300 ps each at SS in P6) belong to the tree's latency,
                                       which the top balances
setup margin of 20 ps at the tree and  S3: -19.1 ps at SS on 18 endpoints after detailed routing
global route, a fanout limit of 24     (+0.5 ps at global route), through a 72-load select
slew margin of 30 ps at global route   S3: ``time_value[19]`` D at 339 ps
=====================================  =========================================================

Clock trees
-----------

The tree builder moved the first mux that was placed at its pin back to the middle of its sinks
(``_122608_`` from 53.0, 181.4 to 35.6, 98.0 um), so the muxes and their buffers are now fixed
(``FIRM``) before it runs. Trials of the tree alone on the placed database, at SS with placement
parasitics, measured from the partition's clock pin:

================================  ==============  ==============  ================================
tree                              core_clk flops  ring, port      note
================================  ==============  ==============  ================================
mux moved to the middle (first    up to 428 ps    ring up to      the 90 um wire now behind the
try)                                              243, port 203   mux
mux and ``BUFx24`` at the pin,    319 to 435 ps   ring 166-199,   the tree builder adds three
LVT tree                                          port 183-232    delay buffers to the ungated tree
as above, without insertion       253 to 459 ps   port 117-239    gated subtrees 200 ps late
as above, SLVT tree               268 to 369 ps   ring 149-179,   hold repair ran out of cells
                                                  port 166-227    (10% cap, RSZ-0060)
SLVT tree rooted at the centre    332 to 389 ps   ring 208-212,   taken; in shift core 498-556,
of the sinks                                      port 200-220    ring 519-524, port 524-544
================================  ==============  ==============  ================================

(The first two rows count the partition pin's ``BUFx2`` driver from the flow constraints; "without
insertion" is the tree builder's ``-no_insertion_delay``; the
``-delay_buffer_derate 0`` option changed nothing.)

The clock-tree stage then repaired hold with 7,908 delay cells and ended at setup +21.1 ps and hold
+6.7 ps (SS, TT and FF), with 10,556 um2 of cell area (63%).

Global route
------------

The first global route ended at setup +18.5 ps and hold +9.2 ps with one pin over the slew limit,
``time_value[6]`` D at 474.7 ps: its input buffer drove 39.8 fF of wire straight to the register, the
timing repairs having taken the repeaters off the net that the slew repair had put there (S3's
``time_value[19]`` had the same cause). The stage now repairs slew once more after the timing repairs,
and the second global route ended clean of slew, fanout and capacitance misses:

==========================  ==============  ==============  ==============
figure (SS unless named)    placement       clock tree      global route
==========================  ==============  ==============  ==============
setup WNS                   -1.0 ps         +21.1 ps        +18.2 ps
setup TNS                   -1.0 ps         0               0
hold WNS, SS TT FF          not run         +6.7 ps         +9.8 ps
cell area                   9,641 um2       10,556 um2
                            (57%)           (63%)
hold buffers                none            7,908           16 more
pins over the slew limit    not run         not run         none
cells                       \               \               75,620
==========================  ==============  ==============  ==============

Detailed routing then started on 12 threads.

Detailed route and views
------------------------

Detailed routing on 12 threads (beside the top's run T4 and a CI trial) converged to no violation in
six iterations, in 1 h 13 min of routing with a peak of 28.6 GB::

    [INFO DRT-0199]   Number of violations = 20329.
    [INFO DRT-0199]   Number of violations = 3027.
    [INFO DRT-0199]   Number of violations = 2456.
    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The views written from the routed and extracted database give the clock tree paths below, from the
partition's clock pin, against those of the views written at the clock-tree stage, which run T4
balanced the top to. Those were written outside the flow on placement parasitics with the platform's
default clock wire (51 ohm/um, where the tree was built on M5's estimate, about a third of that), so
they overstate the partition's latency by about 100 ps:

=========  ======================  ======================  ======================
clock      clock-tree stage, SS    routed, SS              routed, TT / FF
=========  ======================  ======================  ======================
core_clk   310 to 392 ps           193 to 286 ps           146-218 / 120-181 ps
ring_clk   192 to 210 ps           134 to 143 ps           101-108 / 84-88 ps
port_clk   188 to 208 ps           172 to 199 ps           130-151 / 107-125 ps
scan_clk   472 to 561 ps           274 to 382 ps           206-291 / 171-241 ps
=========  ======================  ======================  ======================

With the routed view's 286 ps and run T4's core_clk trunk of 251 to 261 ps at global route, the
insertion across the hierarchy would come to about 547 ps, within the 600 ps budget; the top has yet
to be built and balanced on these views.

Sign-off run S4
---------------

S4 ran the layout's checks on the routed P7 in three parts (``--only``; not yet a whole run, so
nothing was recorded in ``runs/signoff.csv``): slack, electrical, clocks, routing, placement, grid,
crossings, LVS, equivalence and the constraint checks in one; DRC alone; power, IR drop and the rest
of the layout checks in a third. The mutant check ran in the CI trial on the same testbench and
passed with 26 of 30 (survivor 14 caught by the status pacing check of run B3)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row sch_port:electrical: remove the row
    PASS  routing      6 of 6 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 111.66 ps (at most 60), u_head_table.g_slot[59].wire_bytes[1]$_DFF_P_/CLK; 23 of 10687 pins over
    OPEN  slack        30 of 33 items passed
            fail hold/func/FF: -0.001011 ns (at least 0), ...; 4 of 21418 endpoints miss
            fail hold/shift/SS: -0.001369 ns (at least 0), scan_in[7] to u_projection.time_last[22]$_DFF_P_/SI; 1 of 32215 endpoints miss
            fail hold/shift/FF: -0.001011 ns (at least 0), ...; 7 of 32215 endpoints miss
    PASS  drc          3 of 3 items passed

=========================  ========================  ========================
figure                     S3 (P6)                   S4 (P7)
=========================  ========================  ========================
setup at SS                -19.1 ps, 18 endpoints    +14.4 ps
hold, func                 met                       -1.0 ps at FF, 4 endpoints
hold, shift                -12.0 ps at SS, 53        -1.4 ps at SS, 1; -1.0 ps
                           ring inputs               at FF, 7
pins over the slew limit   1                         none
clock slew at TT           passed                    23 pins over 60 ps
DRC, routing               clean                     clean
hold buffers (cell_mix     5.13%                     5.90% (8,586 cells,
method)                                              625.9 um2); SLVT 10.73%
=========================  ========================  ========================

The electrical row of ``signoff/pending`` went. The remaining misses are small, and each has a local
cause: hold within 1.4 ps after extraction, against the flow's 10 ps margin on estimated parasitics,
and one gated subtree's leaf buffer that drives flops spread over 34 x 29 um. Both are for the ECO
stage on this routed database, which has not been run on P7.

ECO trial on the routed P7
--------------------------

The ECO stage (``make eco-port``) was tried once on the routed database for S4's last misses, with
two changes to it: the port buffers are no longer added again (the first attempt added 148 output
buffers behind the ones that placement had put there, and was stopped), and a leaf clock buffer
whose flops spread over more than 50 um takes the next size (``BUFx12`` to ``BUFx16f``, 15 leaves).
On the extracted parasitics the hold repair (12 ps margin, SS, TT and FF) began at -1.2 ps on 974
endpoints and ended met, but the legalizer then moved 1,071 cells by up to 22 um, 2,138 nets were
routed again, and the incremental global route stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The final database therefore still comes from the detailed route, and S4's figures stand. The ECO
needs the existing cells held in place through legalization (the delay cells placed in free sites
near their pins) before it can close these misses.

A second ECO trial with a 5 ps hold margin put 66 delay cells on 72 endpoints, legalized 95 cells and
routed 188 nets again, but its detailed route started with 913,767 violations at 30% of the first
pass (the stage places fill again and routes the whole block after it) and was stopped at 30 GB.
The ECO stage keeps the 5 ps margin; its fill and routing steps are the next change to it.

The third part of S4 passed size, structure, parasitics, corners, power (12.7 mW) and IR drop
(0.31%, limit 1% inside the partition); its goals item reported an error only because the die area
is measured by the placement check, which ran in the first part (17,113 um2, goal at most 17,500).
