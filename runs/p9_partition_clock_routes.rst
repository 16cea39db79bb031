P9: room for the partition's clock nets at global route
=======================================================

P8's clock tree with small clusters met hold and setup on placement parasitics, but its global route
began hold repair at -50.3 ps on 713 endpoints. P9 finds the cause in the global route itself and
changes one setting of it. The clock tree (P8's ``4_cts.odb``) is unchanged.

Diagnosis
---------

The first global route of the stage was run alone on P8's clock-tree database, three corners loaded,
and timed on its parasitics. Hold came to -113.3 ps and setup to -71.1 ps before any repair. The
worst hold paths are scan hops between neighbouring slots of the head table, and each capture clock
has one stage that the route made slow (FF)::

    clkbuf_0_u_head_table.g_slot[33].slot_clock/Y        48.8 fF   28.3 ps
    clkbuf_2_1__f_u_head_table.g_slot[33].slot_clock/Y   21.4 fF  130.8 ps   (wire to it included)
    u_head_table.g_slot[33].deadline[0]$_DFF_P_/CLK      hold -98.6 ps from slot 32's flop

    clkbuf_2_1_0_u_head_table.g_slot[42].slot_clock/Y    47.2 fF   25.1 ps
    u_head_table.g_slot[42].transmit[2]$_DFF_P_/CLK      363.7 ps slew, 121.0 ps wire, hold -113.3 ps

The same paths on placement parasitics had 26.1 ps at the slot 33 stage. The global-route guides of
those nets show detours, not long spans:

===============================================  =====  ========  ===========  ==============
net                                              pins   span um   routed um    of it on M2/M3
===============================================  =====  ========  ===========  ==============
``clknet_0_u_head_table.g_slot[33].slot_clock``  5      52.5      356.8        5.7
``clknet_2_1_0_u_head_table.g_slot[42]...``      17     59.6      357.4        304.4
``clknet_2_3__leaf_u_head_table.g_slot[31]...``  18     42.3      319.8        229.7
===============================================  =====  ========  ===========  ==============

(span is the half-perimeter of the pins' box; routed is the length of the guides, M1 left out.)
All 36 clock nets that run more than 50 um over 1.5 times their span lie in the head table. The
level-0 nets of the slot trees carry the tree's non-default rule and are held to M4 and M5, where
the stage's layer adjustment of 0.20 left too few tracks over the head table, so the router led
them round it in its congestion iterations. The leaf nets run on M2 and M3 like signals and were
detoured there as well. P8's small clusters give the head table more clock nets than P7's, which
is why P7's route met hold.

Trials
------

Each trial routed the same database again from the first route's pin access (three threads each),
and was timed without repair:

====================================  =======  ========  =========  ================  ============
global route                          route    hold WNS  setup WNS  clock guides, um  worst clock
                                      time, s  SS TT FF  SS         (M2/M3 of it)     net's excess
====================================  =======  ========  =========  ================  ============
M4-M5 at 0.20 (P8)                    751      -113.3    -71.1      61,505 (36,771)   278 um
M4-M5 at 0.20, ``-resistance_aware``  1,195    -13.0     -19.1      61,535 (21,083)   59 um
M4-M5 at 0.10                         396      -13.4     -18.7      57,723 (35,381)   78 um
M4-M5 at 0.05                         101      -10.8     -20.1      57,424 (35,072)   55 um
``-use_cugr`` at 0.20                 13       -28.2     -234.4     68,776 (28,990)   125 um
====================================  =======  ========  =========  ================  ============

The excess is the length by which a net's guides run beyond 1.5 times its span, and the clock
nets' pins span 25,888 um in all. Every route ended without overflow, since the router stops
otherwise. The partition's stage now sets 0.10 on M4 and M5. Routing that way met hold within 13.4 ps before repair and kept some room
on M4 and M5 for the detailed route. At 0.05 the route was quicker still, but the global router
would then count on 95% of those tracks. The resistance-aware route fixed the clocks too, at three
times the run time of each of the stage's three routes. The top keeps 0.20.
