E1: the port-flush ECO on the frozen layouts
============================================

A port reset shorter than one core cycle per outstanding-grant entry left entries in the table.
``port_reset_control`` drove ``flush = !port_up``, and ``port_ogt`` retires one entry a cycle only
while flush is high, so the flush ended when the port came up again, about two port_clk cycles and a
synchronizer after the release. The delivered top, at ``OGT_DEPTH`` 16, always finishes its flush,
but any depth above about 30 is hit. E1 mends the RTL as an ECO on the frozen layouts of R3 (the
partition) and R4 (the top), which stay as ``make`` builds them.

Test
----

``port_flush_tb`` runs one ``sch_port`` at ``OGT_DEPTH`` 48 through seven port resets (verification
chapter, Port reset with a full table). On the frozen RTL five of its seven rounds fail
(``make port-flush-test`` on a copy of the sources without the RTL patch)::

    FAIL round 4, cycle 93886: STATUS bits 23:16 read 18 after the MAC reported every frame granted after the reset, expected 0
    FAIL round 4, cycle 97769: the port stopped at 30 grants after the reset, expected 48
    PORT FLUSH FAIL: round 1: STATUS bits 23:16 read 13 in the drain wait 400 cycles after the release, expected 0 (299 checks failed)

=====  =====  =======  ===================================  ================================
round  reset  release  frozen RTL: entries left, next fill  with the patch
=====  =====  =======  ===================================  ================================
1      30 ns  0.4 ns   13, 35 grants                        0, 48
2      30 ns  2.0 ns   12, 36                               0, 48
3      30 ns  3.6 ns   13, 35                               0, 48
4      30 ns  5.2 ns   18, 30                               0, 48
5      50 ns  5.6 ns   2, 46                                0, 48
6      50 ns  1.2 ns   0, 48                                0, 48
7      30 ns  2.8 ns   0, 48 (20 entries)                   0, 48
=====  =====  =======  ===================================  ================================

A 50 ns reset fails only at some phases, because the core side counts the port as down from the
first port_clk edge after the fall to the third after the release (46 or 51 cycles).

Partition
---------

The patched RTL was synthesized (65,914 cells against the frozen 67,174, since ABC maps the whole
netlist anew). Its flush net is ``!(port_up & !state[0])``, with ``state[0]`` the drain wait's down
state, and the down state's and lead state's next states take ``used == 0``. In the frozen netlist
the flush net ``_024205_`` and its buffers also serve loads that read it as the port being down,
and some of the table's flush loads take the port-up net itself. Each load of the port state was
traced to the registers it reaches: those that reach only ``u_ogt`` registers are flush loads (10
on the flush net or the port state flops, 13 on the port-up buffers). ``eco/port_flush/eco.tcl``
first added seven cells, moved those loads to the new flush nets, and changed the two next states.

Sign-off's equivalence check on the patched netlist, before placement, first failed on one register::

    fail registers: 1 of 10705 registers' next states differ from the synthesised netlist: u_reset_control.state[2]

The lead state's term for the down state had been gated by the table alone, which agrees with the
synthesis only in the one-hot states. A second AND2 on the lead state's leave term made it equal in
every state, and the check passed (5 of 5 items).

The first placement and route took the fill and decap cells within 3 um of each new cell out (398),
legalized the new cells and put fill and decap back. The detailed route then stalled at 706
violations, 238 M1 and 467 M2 spacing, after three iterations of 22, 22 and 14 minutes: the new decap
cells carry M1 shapes under the frozen routes. It was stopped. A second try kept the decap cells and
took out only fill cells, but the runs of fill were too short for the new cells (DPL-0036, with every
other cell held). The ECO now puts each new cell on the nearest run of abutting fill and decap cells
wide enough for it, 0.2 to 1.0 um from its first place, and fills the rest of the run with fill cells
alone (7 cells out, 26 in).

The global router does nothing incrementally in a session that starts from a database
(``global_route -start_incremental`` and ``-end_incremental`` gave the new nets no guides), and a full
``global_route`` drops every detailed wire. The touched nets therefore get guides over the box of
their pins, two gcells wider, on M1 to M5, and the detailed router routes them among the frozen
wires.

The first pass stopped after three iterations. Each iteration read about 706 spacing markers on M1
and M2 between clock nets (the head table's slot clocks, the table's entry clocks) and the rails,
which the frozen route and sign-off's routing and DRC checks (S18) do not have::

    iteration    0    1    2    last report
    markers      911  709  707  15

    Viol/Layer          M1     M2     V4     M5
    Metal Spacing      238    467      0      0

None of the markers names a touched net or a new cell. The last report holds 15 real ones (shorts
and spacing on M2 to M4 around x 44 um, y 7 um and x 46 to 48 um, y 163 to 168 um), on frozen clock
and signal nets that the router ripped up near the false markers. A fresh timing session on the first pass's result at
SS alone (the partition's flow constraints, its extraction read back) gave hold +15.4 ps at worst,
where the ECO session's own reading after its extraction had been -70.7 ps, as the frozen flow's ECO
sessions also misread (record T10). TT and FF were not timed. Setup in the same session missed by -55.8 ps, through the new flush
nets::

    u_reset_control.state[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 6   11.4 fF  slew 116.8  113.0 ps
    eco_flush/Y (NAND2x2_ASAP7_75t_SL)                          fanout 10  27.0 fF  slew 169.4   98.7 ps
    ...
    u_ogt.retired_difference[15]$_SDFF_PN0_/D                   slack -55.79 (VIOLATED)

The down state's flop now drives the far flush gates 23 um away, and each new flush gate drives its
10 or 13 loads alone, where the frozen flush net had a buffer tree from the repair stages. The ECO
session's own reading (+171.7 ps setup, -70.7 ps hold after its extraction) was wrong, as the frozen
flow's ECO sessions also misread (record T10), and its report of the paths through the new nets
failed on a quoting fault, which the final step no longer has. The patch now adds a buffer beside
the down state's flop for the far loads and a buffer after each flush gate (ten cells, 28 nets; the
equivalence check on its netlist passes again), and the final step times the result at SS, TT and
FF.

The patch with the buffers was run through ``make port-eco NUM_CORES=12`` (commit fe08b4f). Its first
pass placed the ten cells 0.2 to 1.3 um from their first places (10 fill cells out) and routed in
three iterations, 941, 708 and 708 markers, 64 in the router's last report (39 of them between a
signal net and a rail), none on the ECO's nets or cells; it took 60 minutes from 08:57.
The second pass (``eco/route_repair.tcl``, from 09:57) took the wires off the 53 signal nets of
those markers and routed them again: 1,022, 478 and 463 markers in its three iterations and 45 in
the router's last report, so the stage failed as it must, and ``make port-eco`` stopped there. The
first pass's database (``5_1_eco.odb``) keeps its stamp. The router's false markers between clock
nets and the rails come back in every pass, and its iterations rip up frozen nets near them, so
neither more passes nor more iterations have shown convergence. Not run: the final step's timing
at SS, TT and FF, the views, the top's ECO route, and any sign-off run of the ECO's levels. Next:
hold the frozen nets out of the router's reach (each held net as special wiring in a scratch
session, the touched nets routed there and spliced back), or find why the router reads the clock
nets' spacing to the rails differently from the frozen route that it wrote. ``eco/route_repair.tcl`` takes the
wires off the nets of the last report and routes them again, and fails unless the router's last
report is empty. Its run on this result is the open step.

A check that the project writes must fail once on a bad input: the marker scan, given the first
report of R3's own route and one of its nets as a touched net, counted the marker (1 of 3,253).

Top
---

Threshold swaps cannot bring the insertion under 614.4 ps. A flat search on R4 (the project's
``scripts/flat_design.tcl`` with S18's netlists and parasitics; ``eco/sch_top/insertion_breakdown.tcl``)
put the top's latest register behind an all-SLVT clock path of 23 cells:

==============================  =======  ========  ====================================
stage                           cell Vt  out, ps   note
==============================  =======  ========  ====================================
core_clk_balance_top_10 to _0   SL       40.0 to   11 x BUFx4, 22.3 to 26.6 ps each
                                         282.6
_33909_ (clock mux)             SL       318.7
clkbuf_0 to clkbuf_6_9_0        SL       351.8 to  10 x BUFx16f
                                         584.7
clkbuf_leaf_24_top_core_clk     SL       640.8
u_gate_memory.address[0][16]             648.7     sink
==============================  =======  ========  ====================================

The eleven core_clk trunk cells, which the balance stage had made LVT, are the only ones that a swap
can make faster, and they clock the partitions alone: with all of them SLVT the partitions' latest
registers move from 639.4 to 601.1 ps, the top's stay at 648.9 ps, and flat hold in func at SS on the
request inputs falls from +23.9 to +1.2 ps. The top's ECO (``eco/sch_top/eco.tcl``) therefore also
takes two balance buffers out, so that both sides move together. The shift miss was searched the same
way (``eco/sch_top/flat_scan_hold.tcl``), which gave back the scan-hold stage's last swap, the
scan_clk trunk head from LVT to RVT. Measured flat in STA with the edits made there (no wire on the
joined pin), on R4's netlists and parasitics:

=====  ======  =====================  =====================
mode   corner  R4 setup / hold, ps    ECO setup / hold, ps
=====  ======  =====================  =====================
func   SS      +6.1 / +23.9           +3.9 / +23.9
func   TT      +102.5 / +12.2         +95.7 / +12.2
func   FF      +144.8 / +4.0          +131.5 / +2.0
shift  SS      +1,558.6 / -7.4        +1,557.4 / +1.9
shift  TT      +2,527.8 / +7.8        not run with the clock edits
shift  FF      +3,075.2 / +4.0        +3,073.7 / +0.7
=====  ======  =====================  =====================

The clock report at SS read core_clk 532.6 to 603.0 ps (skew 70.4 ps, the partitions 554.3 to 601.1
ps), ring_clk and port_clk unchanged, and scan_clk in shift 750.6 to 834.1 ps (83.5 ps). On the top's
own timing with the partition's views the edits keep func and shift met at every corner (shift hold
at FF +2.08 ps). The top's ECO is not routed; its first routing pass was started and stopped to keep
the machine's memory for the partition's pass.

Function
--------

The mutant draws on the ECO's sources (``signoff run signoff/sch_port_eco.toml --only mutants``)
first gave the partition 25 of 30: the new survivor 31, ``state[0]`` stuck at 1 in ``state ==
DRAIN_DOWN``, is the frozen flush, which no run of the testbench showed at 16 entries. The port_reset
run gained a short port reset (2.5 ns, below the integration minimum, with 16 grants outstanding),
which catches it and fails on the frozen RTL with 6 entries left. With it the partition's draw is 26
of 30 with 20 of 20 in control logic, and the top's 27 of 30 with 17 of 20 (survivors 10, 18, 25, 90,
96 and 98, as before). The top's testbench on the ECO's sources passes (25 of 25 items, 32.5 s of
simulation for the twelve runs).
