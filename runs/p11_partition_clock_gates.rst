P11: the partition with SLVT clock gates and a resistance-aware global route
===========================================================================

The build folder was empty again at the start of this session, so P11 rebuilds the partition from
synthesis. It changes two stages against P10 (commit 6d43fec):

- the tree stage (``flow/cts.tcl``) makes the test muxes AO21x2 SLVT and the 88 clock gates ICGx5 SLVT
  in place of the RTL's ICGx1 LVT, before the tree is built;
- the global-route stage (``flow/route_global.tcl``) routes resistance-aware, and fails beyond -15 ps
  of setup or hold, so that no detailed route starts on a missed clock (P10 did).

Both scripts lost their top branches, which nothing had run since T10 (the top has its own).

Stages
------

==============  =============  =========  =================================================================
stage           time           threads    result
==============  =============  =========  =================================================================
synthesis,      17:50 - 18:12  12         placed, 9,641 um2 (57%), as P10
floorplan,
placement
tree trials     18:13 - 18:16  3 + 4 x 3  see below
clock tree      18:17 - 18:37  12         estimate: setup +20.85 ps, hold +6.21 ps (SS, TT, FF); 10,559 um2
                                          (63%); 24 delay buffers from the tree builder; 6,892 hold buffers
global route    18:37 - 19:08  12         no overflow; setup +14.96 ps, hold +4.18 ps after its repairs
                                          (P10: -5.39 and -50.70 ps)
detailed route  19:08 - 20:45  14         clean after 8 iterations (1 h 25 min of routing), 396,184 um of
                                          wire, peak 30.3 GB
==============  =============  =========  =================================================================

The partition's clock latency
-----------------------------

P10 traced the latency to the tree builder's delay buffers: about 105 ps of them stand before the
ungated registers, to match the gated subtrees, which begin behind a clock gate. A stronger gate makes
those subtrees quicker, and the builder then delays the ungated registers less. Trials on P11's
placement, up to the built tree (``clock_tree_synthesis`` as in the stage, then the placement estimate
with clock wires as M5, SS, each register's arrival midway between early and late):

=====================================================  ==========  ===============  ===============  ======
trial (all with the SLVT test mux)                     core_clk    core_clk         scan_clk         delay
                                                       mean ps     first - last ps  first - last ps  buffers
=====================================================  ==========  ===============  ===============  ======
P10's placement, ICGx1 LVT (P10)                       330.0       286.2 - 350.3    not measured     41
ICGx5 SLVT                                             299.2       279.2 - 312.1    414.5 - 449.1    24
ICGx3 SLVT                                             297.9       248.7 - 312.1    383.9 - 449.1    24
ICGx3 SLVT, without ``-balance_levels``                the same as ICGx3                             24
ICGx3 SLVT, clusters of 20 within 30 um                296.9       248.7 - 309.2    383.9 - 449.1    24
=====================================================  ==========  ===============  ===============  ======

ICGx5 SLVT went into the stage: its spread is 33 ps against ICGx3's 63 ps, for the same latest
register. port_clk reaches its 376 registers after 177.9 to 182.6 ps and ring_clk its 169 after 170.7
to 173.9 ps. The latest core_clk register comes 312 ps after the pin in this estimate, against the
plan's "about 300 ps"; the routed figures follow from ``make latency-port``.

Global route
------------

Resistance-aware, each of the stage's three routes took about the time of a plain one at 0.10 on P10
(the whole stage 31 minutes on 12 threads, P10's 35). On ``5_1_grt.odb`` the clock nets' guides come
to 69,591 um, 21,306 um of it on M2 and M3 (P9's route at 0.10 had 35,381 of 57,723 um there). The
head table's slot leaves are the longest against their span, the worst
``clknet_2_1__leaf_u_head_table.g_slot[33].slot_clock`` with 119.7 um of guides for 33.4 um of span
(P10's slot 58: 259 um for 43 um). The guide length is the sum of the guide boxes, an over-count, but
comparable between routes.

Repairs: slew on 131 nets (263 buffers), setup from -26.6 ps on 306 endpoints to +20.3 ps (84
resizes, 23 buffers), hold on 256 endpoints (258 delay cells) to +10.0 ps, then the last route.
The estimate after the second route warned of missing routes to pins on some nets (EST-0026, over a
thousand lines); a fresh session's estimate on the stage's database gives none.

The gate: ``global-route gate: setup 14.96 ps, hold 4.18 ps, gate -15.0 ps``.

Detailed route
--------------

``make route-port`` (14 threads) routed the gated result clean, in 1 h 37 min for the whole stage
(fill, pin access, 1 h 25 min of routing) at a peak of 30.3 GB, where P9 took 2 h 38 min and P10 was
cut off after 3 h 36 min with one violation left::

    iteration    0       1      2      3    4   5   6   7
    violations   19,896  3,143  2,250  187  33  11  11  0

Wire by layer: M2 80,821 um, M3 164,703, M4 90,056, M5 60,603 (P9: 79,665, 168,773, 94,458, 61,498).
The antenna check found no violation.

ECO stage
---------

Extracted (SS, TT and FF) before any swap, the routed partition had setup +22.78 ps and hold -2.00
ps; 13 endpoints were under the stage's 4 ps hold target. The stage swapped six launching flops from
LVT to RVT and left one endpoint, ``u_projection.pending_time[16]`` SI (+3.36 ps), which starts at a
port. Its fresh session read setup +22.78 ps and hold +3.36 ps after the swaps
(``5_3_eco_apply.log``); the ECO session itself read -8,855.52 ps of setup, the in-session figure
that T10 had already found not to stand (-1,543 ps there).

Routed latency
--------------

``make latency-port`` on the final database, from the clock pin with an ideal edge there, each
register's arrival midway between early and late:

========  =========  ======================  ======================  ======================
clock     registers  SS mean (first - last)  TT mean (first - last)  FF mean (first - last)
========  =========  ======================  ======================  ======================
core_clk  10,142     290.4 (274.0 - 304.9)   231.1 (217.6 - 245.4)   199.6 (185.8 - 214.6)
port_clk  376        174.3 (171.1 - 177.1)   135.2 (132.9 - 137.6)   114.2 (112.4 - 116.6)
ring_clk  169        167.4 (165.5 - 170.1)   134.3 (132.5 - 136.9)   116.7 (114.8 - 119.4)
scan_clk  10,687     421.8 (405.2 - 436.0)   335.3 (321.8 - 349.7)   289.0 (275.2 - 304.0)
========  =========  ======================  ======================  ======================

P9's routed core_clk came 285.0 to 353.2 ps after the pin at SS (mean 329.2 ps). P11's comes 274.0 to
304.9 ps, 30.9 ps from first to last, against the closure plan's "at most about 300 ps" and 50 ps:
the spread is met, and the latest register is 4.9 ps past the 300 ps that the plan gives as "about".
scan_clk passes through the gate that joins it with test_mode and has no latency target of its own;
its spread, 30.8 ps, is within the 100 ps that its domain is allowed.

Whole sign-off runs S11 and S12
-------------------------------

``make signoff-port`` on P11's final database, GDS and synthesized netlist (``signoff run
signoff/sch_port.toml -j 6 --record``, then ``-j 8``). S11 (commit 04995b1, 47 minutes) passed 26
checks and failed one item of ``clocks``::

    FAIL  clocks       16 of 17 items passed, 962 s
            fail pending/*: nothing fails under the pending row sch_port:clocks: remove the row

The TT clock slew on the head table's slot leaves, which that row had carried since S7, is met on every
pin (37.6 ps at worst against the limit of 60). The row was removed (commit 2590f00), and the whole run
was made again as S12 (commit 2590f00, 44 minutes)::

    SIGNOFF PASS sch_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

S12's figures (``runs/signoff.csv``, written by the run):

====================  =========================================================================
figure                S12
====================  =========================================================================
setup, func           +22.8 ps SS, +305.3 ps TT, +337.5 ps FF
hold, func            +27.5 ps SS, +14.1 ps TT, +4.2 ps FF
setup, shift          +1,024.9 ps SS, +1,307.6 ps TT, +1,445.5 ps FF
hold, shift           +5.5 ps SS, +4.9 ps TT, +2.4 ps FF
clock                 mean arrival core_clk 295.7 ps at SS, skew 30.8 ps, clock slew 37.6 ps
cells                 74,247 placed, 10,581.6 um2 (63.3%); 394,115 um of wire; 0 router violations
DRC, LVS              clean (the deck on 38 of the die's 190 windows; 12,586 markers in rules that
                      stock blocks break too, not judged)
power, IR drop        15.31 mW (clock 8.66 mW); 0.56% static drop
mutants               26 of 30 (86.7%), 16 of 20 in control logic (80%)
====================  =========================================================================

The own cell-mix check on P11's final database (``make cell-mix``, the top's figure from T11's global
route): SLVT 8,396 of 74,247 cells (11.31%), hold buffers 521.2 um2 of 10,581.6 (4.93%); CELL MIX PASS.
