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

Global-route stage
------------------

``make grt-port`` (10 threads) then ran the whole stage on P8's clock tree. Slew was repaired on 157
pins (262 buffers), setup from -27.7 ps on 331 endpoints to +12.4 ps, and hold on 340 endpoints with
358 delay cells. The route after those repairs moved some nets again, and the stage ended at:

==========================================================  ==========  =======================
endpoint                                                    slack, ps   cause
==========================================================  ==========  =======================
``u_control.u_gcl_arbiter.return_data[21]`` D (setup, SS)   -61.8       input path from
                                                                        ``gcl_rdata[21]`` through
                                                                        three hold buffers, the
                                                                        last at 86.8 ps
``u_head_table.g_slot[57].express`` SI (hold, FF)           -12.4       leaf wire to the capture
                                                                        flop 28.0 ps
8 more scan hops into slots 32, 57 and 58 (hold)            -8.7 to     leaf wires of those slots
                                                            -0.9
==========================================================  ==========  =======================

The scan hops lie in slots whose leaf nets the route still led round (slots 32 and 57 are among the
trials' worst nets). The ECO stage takes them on the routed database. It now swaps threshold voltage
for setup too (faster cells on a missing path while hold through each swapped cell stays at its
target), since no wire may change there.

Detailed route
--------------

``make route-port`` (12 threads) routed the stage's result clean in 2 h 38 min at a peak of 30.1 GB,
against P7's 75 minutes:

==========  ======  =====  =====  ===  ==  =  ===  =
iteration   0       1      2      3    4   5  6-7  8
==========  ======  =====  =====  ===  ==  =  ===  =
violations  20,163  3,355  2,573  187  12  2  1    0
==========  ======  =====  =====  ===  ==  =  ===  =

The first three iterations took most of the time. The router was given about 10% more of M4 and M5
than in P7, and the wire came to 404,396 um (M2 79,665, M3 168,773, M4 94,458, M5 61,498) against
S4's 378,620 um. Whether the slower route comes from the fuller upper layers or from the small
clusters' extra clock nets was not separated.

ECO stage and run S5
--------------------

On the extracted routed database the ECO stage began at setup -66.7 ps (the input path above) and
hold -16.4 ps. It swapped 79 cells, most of them launching flops from LVT to RVT on scan hops, and
the input path's last delay cell from RVT to LVT, which brought setup to +7.6 ps. Hold after the
swaps was -16.4 ps in the flow's own constraints on three chain inputs (``scan_in[8]`` into
``u_projection.time_last[26]``), whose flops are clocked about 98 ps after the flow constraints'
reference latency.

The whole sign-off run S5 (10 jobs) on that database was stopped after 24 of its checks, once two
of them had shown that the layout was damaged:

====================  =====================================================================
check                 S5
====================  =====================================================================
slack                 setup met; hold -0.95 ps at FF in func and in shift on one endpoint,
                      the scan hop ``g_slot[35].transmit[4]`` to ``g_slot[32].transmit[4]``
                      SI through a delay cell that is RVT already (on the pending list).
                      Sign-off's shift budgets do not give the chain-input misses above.
clocks                clock slew 73.9 ps at TT on 12 of 10,687 pins (S4: 111.7 ps on 23),
                      the worst at ``g_slot[57].express`` CLK (on the pending list)
electrical, grid,     pass
placement, equiv,
crossings, bench,
coverage, sdc
lvs                   fail: 11 wires of the database missing from the GDS (gds/wires)
routing               fail: 12,509 min-area misses on M2, 4,860 corner-spacing misses on M3
                      and some more on M2 to M4, with the note that no wire has a patch
====================  =====================================================================

Both failures are the flow's. The ECO stage extracted its parasitics in the session that then wrote
the database, and extraction drops the router's patches, so the ECO database lost every min-area
patch. The stage now writes its swaps to a list, and a session of its own
(``flow/eco_apply.tcl``) applies them to the routed database. The 11 missing wires are route ends
of 3 nm on M2 whose far end has no extension in the DEF: the database gives that segment the default
extension on the other side, so it reaches 9 nm further than the GDS streamed from the DEF. The GDS
stage now streams a copy of the DEF in which those ends keep the default extension
(``flow/stream_def.py``, 11 ends); lvs then passed all seven items on the new GDS (a run of that
check alone).

Run S6
------

With both fixes the ECO stage swapped the same 79 cells, and the GDS stage redrew 6 route ends (the
database now keeps its patches, so fewer ends are short). The whole sign-off run S6 (12 jobs, 3,535 s, commit
f8707e1) then passed lvs, routing and drc along with every other layout check. Two checks stay open,
both on the pending list:

===========================  ===========================  ===========================
figure                       S4 (P7)                      S6 (P9)
===========================  ===========================  ===========================
setup, SS func               +14.4 ps                     +7.9 ps
hold, worst                  -1.4 ps (12 endpoints)       -0.95 ps at FF (1 endpoint)
clock slew at TT             111.7 ps on 23 pins          73.9 ps on 12 pins
hold-buffer area             5.90%                        5.74% (8,411 cells, 613.2 um2)
SLVT share                   10.73%                       11.04%
DRC, LVS, routing            clean                        clean
power (bench workload)       12.5 mW (S1)                 15.4 mW
static IR drop               0.31%                        0.59%
verdict                      partial run                  SIGNOFF OPEN (slack, clocks)
===========================  ===========================  ===========================

(The shares come from the own check's cell_mix method on the final database.) The open hold endpoint
is the scan hop from ``g_slot[35].transmit[4]`` through ``hold9967`` to ``g_slot[32].transmit[4]``
SI. Its launching flop was swapped to RVT by the ECO stage and the delay cell is RVT, so a threshold
swap cannot slow it further. The clock slew misses are on the head table's slot leaves, which the
global route runs on M2 and M3 among the data wiring. Both need a wire change, which the ECO stage
does not make.

Clock-edge swaps and run S7
---------------------------

S6's last hold miss could not be closed by slowing the data path: the launching flop of the hop
``g_slot[35].transmit[4]`` to ``g_slot[32].transmit[4]`` SI was RVT after the ECO stage, and so was
its one delay cell ``hold9967``. The path itself (FF, func, on the extracted routed database, the
same -0.95 ps that S6 gives) says where the picoseconds are:

::

    182.38   launching clock at g_slot[35].transmit[4] CLK (slot 35's leaf, BUFx12 SLVT)
     38.55   CLK to QN (SDFHx1, RVT)
     16.27   hold9967 (BUFx2, RVT)
    232.82   capturing clock at g_slot[32].transmit[4] CLK (slot 32's leaf; 17.77 ps of wire
             from its BUFx12 at 56 ps of slew)
      9.65   library hold time (SDFHx1, LVT)
     -0.95   slack

The capturing leaf is one of the nets that the global route led round the head table. Two threshold
swaps move the clock edges instead of the data: a slower leaf buffer on the launching side launches
the eleven flops of slot 35's leaf later, and a faster capturing flop needs less hold. A trial on the
final database (one session, the sign-off constraints of each mode) measured the endpoint with each
combination: capturing flop SLVT -0.22 ps; launching leaf LVT with it +1.78 ps, RVT with it +5.51 ps,
with every other pin of the leaf's flops at +4.41 ps or more and setup through them above 475 ps.

The ECO stage now has that step (``flow/eco.tcl``, commit 368f044). An endpoint that no data swap
brought to the hold target of 4 ps gets, in this order, the launching leaf buffer one threshold
slower, the capturing flop one threshold faster, and the leaf buffer slower once more. Each swap
stays only if the endpoint improves, every pin of the cells it retimes (each load of the leaf, or
the capturing flop) stays at the hold and setup targets or no worse than before, and the leaf's
clock pins stay under the clock slew limit at TT or no worse than before. Two faults came out while
it was built, both in the stage's own log:

* A path lists its pins from the endpoint back to the clock source. The hold step reversed the list,
  so it tried the launching flop before the delay cells nearest the endpoint, against its own
  comment; the first clock-edge trial likewise took the capturing leaf for the launching one. Both
  now walk from the endpoint and stop at the launching flop's clock pin.
* A guard on the worst slack of the whole scope let a swap make one pin worse as long as another
  pin was worse still (one trial took a chain input from -16.4 to -21.4 ps in the flow's own
  constraints). The guard is now pin by pin.

On P9's routed database the stage kept the 79 data swaps of S6 and added 11 clock-edge swaps on 13
accepted steps: three slot leaf buffers (slot 35 to RVT, 61 to RVT, 60 to LVT) and eight capturing
flops to SLVT (``g_slot[32].transmit[4]`` and seven status FIFO flops). From its log:

::

    eco: clock edge clkbuf_2_2__f_u_head_table.g_slot\[35\].slot_clock BUFx12_ASAP7_75t_SL to
         BUFx12_ASAP7_75t_L, u_head_table.g_slot[32].transmit[4]$_DFF_P_/SI hold -0.95 to 1.05 ps
    eco: clock edge u_head_table.g_slot\[32\].transmit\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L to
         SDFHx1_ASAP7_75t_SL, ... hold 1.05 to 1.78 ps; its scope hold 1.78, setup 654.60 ps,
         clock slew 59.8 ps
    eco: clock edge clkbuf_2_2__f_u_head_table.g_slot\[35\].slot_clock BUFx12_ASAP7_75t_L to
         BUFx12_ASAP7_75t_R, ... hold 1.78 to 5.51 ps; its scope hold 4.41, setup 475.20 ps
    eco:   kept no: slew:u_head_table.g_slot[57].express$_DFF_P_/CLK 73.9 to 74.0 ps

The last line is the clock-slew miss of S6: a faster capturing flop on slot 57's leaf would have
added 0.1 ps to a pin already over the limit, so the step left it. That leaf is the one net behind
all 12 of S6's slew misses: 15 loads within 34 um of each other, 19.8 fF of wire, 31 ps of slew at
the pins next to its driver and about 77 ps (worst corner) at the eleven far ones; its driver is a
BUFx12 SLVT already, so no threshold swap can help it. The route itself has to change.

The partition's Liberty views changed with the swaps: 72 values of the ``scan_in[31]`` checks moved
by about 0.005 ps. The top's floorplan and placement read the SS view, so the top was built again on
them (run T9).

The whole sign-off run S7 (6 jobs beside the top's routing, commit 368f044) passed the slack check
in full and failed it only because the pending row ``sch_port:slack`` no longer had anything under
it. With the row removed, the whole run S8 (6 jobs, about 71 minutes beside the top's routing, same
layout) says **SIGNOFF OPEN** with 26 checks passed and one open, clocks, on its pending row:

=================================  ============================  ============================
figure                             S6 (ECO stage of 0369042)     S8 (ECO stage of 368f044)
=================================  ============================  ============================
setup, SS func                     +7.9 ps                       +7.9 ps (``gcl_rdata[21]``)
hold, func (SS / TT / FF)          met / met / -0.95 ps          +18.1 / +11.0 / +4.0 ps
hold, shift (SS / TT / FF)         met / met / -0.95 ps          +4.0 / +3.4 / +2.0 ps
                                                                 (``scan_in[8]`` to
                                                                 ``u_projection.time_last[26]``)
clock slew at TT                   73.9 ps on 12 pins            73.9 ps on 12 pins (open)
threshold swaps                    79                            90 (11 on clock edges)
SLVT share                         11.04%                        11.04% (8,341 of 75,533)
hold-buffer area                   5.74%                         5.74% (613.2 um2)
power (bench workload, TT)         15.4 mW                       15.4 mW
static IR drop                     0.59%                         0.59% (VSS)
DRC, LVS, routing                  clean                         clean
verdict                            SIGNOFF OPEN (slack, clocks)  SIGNOFF OPEN (clocks)
=================================  ============================  ============================

runs/signoff.csv holds S8's figures. The shares come from the own check ``cell_mix`` on the final
database (the swaps add five SLVT cells; the share stays 11.04%).
