T5: the top on P7's routed views, to global route
=================================================

T4 was balanced to views that P7 wrote at its clock-tree stage, which overstated the partition's
latency by about 100 ps (run P7 record). T5 runs T4's flow unchanged (``make grt-top``, 5 threads)
on the views that ``make views-port`` wrote from the routed P7, whose core_clk clock tree path is
193 to 286 ps at SS. The balance of the top's flops to the partitions' mean (pin arrival plus the
midpoint of the view's clock tree path) now needs no delay buffer in front of core_clk's trunk::

    balance core_clk: partitions 471.8 ps, top 494.8 ps, difference -23.0 ps
    balance core_clk: partitions 494.0 ps, top 491.7 ps, difference 2.3 ps
    balance ring_clk: partitions 419.3 ps, top 414.2 ps, difference 5.1 ps
    balance scan_clk: partitions 560.5 ps, top 566.6 ps, difference -6.2 ps

With the partitions' mean at 494 ps the pins come at about 254 ps, so the latest partition flop comes
at about 540 ps, under the 600 ps budget; this is derived from the view and the placement estimate,
not measured flat.

==========================  ===================  ===================
figure (SS unless named)    T4 global route      T5 global route
==========================  ===================  ===================
setup WNS                   -5.3 ps              +3.4 ps
hold WNS                    -28.1 ps (SS FF)     -29.0 ps at FF, into
                                                 the partitions'
                                                 request pins
hold buffers                3,437 (6.46%)        2,576 (4.93%)
pins over the slew limit    3                    10, the inputs of the
                                                 top's ring_clk leaf
                                                 buffers (up to 327 ps)
==========================  ===================  ===================

The hold share comes from the same count as the own check cell_mix, on the global-route database.
The ring_clk leaf buffers' input slew and the hold into the partitions are for the next top run,
which goes on to detailed routing and sign-off.
