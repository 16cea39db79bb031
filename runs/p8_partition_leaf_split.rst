P8: the partition rebuilt with split clock leaves, and a threshold-swap ECO
============================================================================

The machine was replaced after run T7, and every build folder went with it, so the partition was
built again from the committed sources. Synthesis and placement came out as in P7 (9,641 um2 placed,
57%). P8 puts in the fixes for S4's two remaining partition misses before the route:

=========================================  ===================================================
change                                     report that asks for it
=========================================  ===================================================
a leaf clock net gets a copy of its        S4: clock slew at TT over 60 ps on 23 pins of six
buffer among the farther half of its       leaves, the worst 111.7 ps at slot 59, whose BUFx12
sinks, if a sink is over 40 ps at SS on    drove 15 flops over 34 x 29 um; nearly all of it in
M3 wires, or if eight or more sinks        the wire (115 ps at SS)
spread over more than 45 um
(``flow/cts.tcl``)
an ECO stage that swaps threshold voltage  S4: hold -1.4 ps at most on 12 endpoints after
in place (SLVT to LVT, LVT to RVT) on      extraction; two ECO trials on P7 that added delay
the routed database, the partition's       cells could not be routed again (legalization moved
final database coming from it              1,071 cells; the router began the whole block again)
(``flow/eco.tcl``)
=========================================  ===================================================

Clock-tree stage
----------------

The placement estimate alone missed S4's worst leaf: on M3 wires slot 59's leaf came to 29.6 ps at
SS, against 115 ps routed, so the first rule found only six leaves. With the spread rule added, 52
leaves were split. The stage then ended at setup +20.6 ps and hold +4.8 ps at SS, TT and FF on
placement parasitics, with 8,056 delay cells (P7: 7,908) and 10,581 um2 of cells (63%).

A trial with a 15 ps hold margin at this stage put in 11,122 delay cells, which would have brought
the hold-buffer share near the 8% bar; it was stopped, and the margin stays at 10 ps.

Global route
------------

The global-route stage repairs slew on global-route parasitics, legalizes and routes again, then
repairs setup and hold. On P8 the route after the slew repair broke timing that had been met:

=================================  ======================  ======================
figure (SS)                        first global route      after slew repair, legalization and
                                                           the route again
=================================  ======================  ======================
setup WNS                          -28.6 ps (before        -121.9 ps (incremental route),
                                   repair)                 -136.6 ps (whole route)
hold at ``g_slot[30].transmit      +37.1 ps                -173.4 ps
[11]`` SI (shift hop)
wire delay to that flop's CLK      8.5 ps                  176.0 ps, at 527.7 ps of slew
=================================  ======================  ======================

The slot 30 leaf clock net drives 17 flops; after the second route its load came to 51.9 fF, and
the router reported that it had dropped the net's non-default rule to relieve congestion. The
repairs then spent their time on the broken clock: the first try's hold repair (then with a 15 ps
margin) ran 55 minutes, added 190 cells with 3.8% of area, and legalization moved cells by 33 mm in
all. Replacing the incremental route by a whole one (the second try) gave the same setup figure, so
the incremental route is not the cause; the stage keeps the whole route, which leaves every net's
route from one pass.

Diagnosis. A run of the same steps on one corner, with timing then read at SS, TT and FF, found the
worst hold at FF inside slot 34's gated tree, which the split had touched::

    clkbuf_0_u_head_table.g_slot[34].slot_clock/Y        39.7 fF  33.3 ps
    clkbuf_2_1__f_u_head_table.g_slot[34].slot_clock/Y   23.0 fF  88.4 ps   (wire to it included)
    u_head_table.g_slot[34].deadline[14]$_DFF_P_/CLK     -64.5 ps of hold from slot 35's flop

The copy hangs on the net above the leaf, at the centre of the far sinks, so it adds wire and load to
a net that the tree builder had balanced, and the placement estimate on which the copies were judged
does not show it. The split leaves are the one change from P7, whose same steps met hold at global
route, and the broken nets lie among them: slots 32 to 39 were all split, and slots 30 and 34 broke.
The split is therefore taken out, and the leaves are made small by the tree builder itself, which
balances them (``-sink_clustering_size 10 -sink_clustering_max_diameter 25`` at the partition, where
the default clusters gave S4's leaves): the main tree's 5,582 sinks now form 559 clusters, against
285.

The threshold-swap ECO stage
----------------------------

``flow/eco.tcl`` extracts the routed database, then for each endpoint under 4 ps of hold slack at
SS, TT or FF swaps one cell of its path to the next slower threshold: the cell nearest the endpoint
first, the launching flop last, keeping a swap only if the endpoint improves and the setup slack
through the cell stays at 5 ps or more. It changes no wire, so nothing is routed again, and the stage
fails if setup is missed after the swaps. The final database now comes from it.

The stage has not yet run on a routed partition. Its swap loop was tried on P8's clock-tree database
(placement parasitics, M5 clock wires, a 11 ps target to give it work): of the 998 endpoints under
the target, the first 146 looked at gave 80 swaps, every one a launching flop from LVT to RVT
(``SDFHx1``), for example::

    eco: u_head_table.g_slot\[6\].wire_bytes\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R,
         u_head_table.g_slot[7].wire_bytes[8]$_DFF_P_/SI hold 0.08 to 7.13 ps, setup through it 1015.58 ps

The delay cells on the other paths are RVT already, so a flop is the only cell that can give. Sixty-six
entries found no helping swap (among them endpoints that one swap had raised but not to the target, met again from another corner), and S4's shift miss ``u_projection.time_last[22]`` SI from the
chain input ``scan_in[7]`` (0.68 ps there), whose path has no flop of the partition to slow. A swapped
flop also changes its own setup and hold times as a capture flop; the stage's later rounds look at
the endpoints again, and its report gives the worst slack after the swaps. A first version held the
timing paths across swaps and crashed (``sta::Path::vertex``, signal 11); it now keeps only names.

Small clusters (P8, second build)
---------------------------------

The clock-tree stage with the tree builder's small clusters (``flow/cts.tcl``) and no split, on the
same placement (``make grt-port``, 10 threads):

==========================  ==============  ==============  ==============
figure (SS unless named)    P7 clock tree   P8 split        P8 small
                                            leaves          clusters
==========================  ==============  ==============  ==============
clusters of the main tree   285             285             559
setup WNS                   +21.1 ps        +20.6 ps        +21.0 ps
hold WNS, SS TT FF          +6.7 ps         +4.8 ps         +6.6 ps
delay cells                 7,908           8,056           8,053
cell area                   10,556 um2      10,581 um2      10,643 um2
                            (63%)           (63%)           (63%)
core_clk latest flop        392 ps          377 ps          380 ps
==========================  ==============  ==============  ==============

(Placement parasitics with M5 clock wires; the latest flop is the clock-tree report's setup-skew
source latency from the partition pin, which counts the port driver of the flow constraints.)

Its global route (``make grt-port``, 10 threads) repaired slew on 180 pins (309 buffers), routed
again whole, and repaired setup from -61.7 ps (``u_gate_engine.change_time[31]``, 522 endpoints) to
+20.3 ps at SS. The hold repair then began at -50.3 ps on 713 endpoints at SS, TT and FF, the worst
the chain hop into ``u_head_table.g_slot[42].transmit[2]`` SI; P7's global route had begun its hold
repair at +9.2 ps. The small clusters thus also leave clock skew at global route that the placement
estimate did not show, though far less than the split leaves (-173.4 ps). The session ended while
that repair ran, so P8 has no global-route database and no figure after the hold repair; the next
run reads the skew on the global-route parasitics (which leaves, which layers) before it routes in
detail, and keeps P7's clusters if the small ones are the cause.
