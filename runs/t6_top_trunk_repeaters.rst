T6 and T7: trunk repeaters and a repair on global-route parasitics at the top
==============================================================================

T5 left two misses at the top's global route on P7's routed views: hold into the partitions'
request pins (-29.0 ps at FF) and ten ring_clk leaf-buffer inputs over the slew limit (up to 327 ps).
The paths named their causes:

* Each level-0 half of a partition clock trunk was one unrepeated 207 um wire from the BUFx16f
  root to the next trunk buffer. Its stage took 112 ps at FF and at SS alike, since a wire's delay
  barely changes with the corner. The balance loop meets the top's flops and the partitions' flops
  at SS, so at FF, where the cells are faster and the wire is not, the partitions' flops came about
  120 ps after the top's. The request inputs launched from the top's flops then missed hold inside
  the partitions by 29 ps at FF.
* One ring_clk tree buffer, ``clknet_1_0_1_top_ring_clk``'s driver, drove thirteen leaf buffers
  that sat together 75 to 100 um away (85.5 um from the driver to their centre).

Changes (``flow/cts.tcl``, ``flow/route_global.tcl``; both run at the top only):

=========================================  ===================================================
change                                     report that asks for it
=========================================  ===================================================
a BUFx16f repeater halfway along each      T5: trunk stage 112 ps at FF and SS; hold -29.0 ps
half of the level-0 trunk wire             at FF into the partitions' request pins
a tree buffer whose loads lie together     T5: ring_clk leaf inputs at 327 ps of slew
more than 50 um away gets a buffer at      (limit 320)
their centre (``NAME_near``)
repair of slew, setup and hold once more   T6 (below): setup -10.1 ps at SS and eleven intake
on global-route parasitics, then           gates over the slew limit after the hold-only
incremental global route (T7)              repair at global route
=========================================  ===================================================

T6 had the first two changes and a hold-only repair at global route; T7 adds the slew and setup
repair before the hold repair. Both ran ``make grt-top`` on 3 threads on P7's routed views, in a
build folder of their own; neither was routed in detail.

==============================  ====================  ====================  ====================
figure (SS unless named)        T5 global route       T6 global route       T7 global route
==============================  ====================  ====================  ====================
setup WNS                       +3.4 ps               -10.1 ps              +5.1 ps
                                                      (``req_data[0]`` to
                                                      the intake, a BUFx2
                                                      at 159 ps)
hold WNS, SS and FF             -29.0 ps at FF        +9.9 ps               +9.9 ps
pins over the slew limit        10                    11 intake gate        none
                                                      inputs (321 to
                                                      334 ps)
core_clk balance, partitions    494.0 / 491.7 ps      495.9 / 491.7 ps      as T6
against top flops                                     (one balance buffer)
ring_clk and scan_clk           +5.1 / -6.2 ps        -8.2 / -4.3 ps        as T6
difference
==============================  ====================  ====================  ====================

The balance loop's figures are the partitions' mean (pin arrival plus the midpoint of the view's
clock tree path) against the top's flops, on placement parasitics. T7's hold repair at global route
added 392 delay cells to the 66 that placement and the clock-tree stage's own had put in.

The machine was replaced after T7, and with it every build folder, so T7's database did not
survive. Its changes went into the flow on main and are built again on the partition of run P8
(run T8).
