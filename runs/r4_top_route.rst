R4: the top of the repaired RTL routed and signed off
=====================================================

R3 left the partition of the repaired RTL (commit 12d3b3e) signed off in S17, and the top built on
its views to the global route (setup -2.09 ps, hold +5.94 ps at the gate). R4 continues the top
from there in the project's build folder, at 12 threads, and signs off both levels: S18 is the
partition's whole run again beside the top's build, and the top's whole run after it.

Detailed route
--------------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at commit 94932ec kept every partition stage
and the top's stages to its global route by their stamps. The top's detailed route was clean after
7 iterations in 51 min 47 s (peak 17.3 GB), with no antenna violation::

    iteration    0       1      2      3   4  5  6
    R4 top       11,436  1,508  1,083  34  2  2  0

Wire: M2 148,373 um, M3 128,851, M4 193,654, M5 38,587, M6 135,409, M7 11,521 (656,398 um).

Balance stage
-------------

The clock balance swapped 32 trunk and balance buffers (core_clk: the partitions 537.0 to 572.6
ps against the top's 575.4 ps at SS; ring_clk and scan_clk within 4.0 and 1.2 ps). Its apply in a
fresh session then stopped the build: setup -2.77 ps (the route itself read -2.74 ps) on
``req_data[235]`` into ``u_intake.input_arrival[0][123]``, an input path behind two HB4 hold
buffers of 119 and 117 ps that the balance does not touch. The apply had held every stage to
setup 0, though the ECO stage after the balance is the one that repairs data paths. Commit 01c88b3
gives ``flow/eco_apply.tcl`` a floor (``SETUP_FLOOR_PS``, default 0) and the balance -15 ps, the
global route's gate; the partition's ECO stage is unchanged by the default, and its stamp was
written again for the new script. The ECO stage then swapped ``hold11846`` and ``hold11802`` to
LVT (-2.77 to +28.22 ps, -0.69 to +32.24 ps), with 219 hold swaps and the clock-edge step, 256
swaps in all.

Shift hold into the partitions
------------------------------

The top's first sign-off run on this layout (stopped after its slack group) missed hold in shift at
FF by -4.8 ps on 21 endpoints, all ``scan_in`` ports through one RVT input buffer into
``u_port_4`` to ``u_port_7``::

    fail hold/shift/FF: -0.004826 ns (at least 0), scan_in[172] to u_port_5/scan_in[12];
    21 of 20422 endpoints miss, by 0.04431 ns in all

The ECO and port-hold stages had read these paths at +3 ps and more. The shift constraints take
their port budgets from the register nearest the mean clock arrival (``at_mean_arrival``). Sign-off
loads SS, TT and FF together and picks ``u_gate_memory.gcl_rdata[147]`` (454 ps at FF), while the
flow's merged constraints and the one-corner views pick ``gcl_rdata[241]`` (463 ps). The balance
had also made the east partitions' scan_clk later to meet the top at SS, which costs hold at FF.

Commit 3d1f75a adds a stage between port-hold and final (``flow/sch_top/scan_hold.tcl``). It reads
the shift mode at all three corners as sign-off does. For each partition with port paths under 4
ps it swaps the buffers that drive its scan_clk pin, nearest first, to the next faster threshold.
A swap is kept only if no other shift endpoint falls or worsens under the target. On R4's top:

===================================  ======================  ========================
cell                                 swap                    u_port_5 worst (ps)
===================================  ======================  ========================
scan_clk_trunk_2_511                 LVT to SLVT, undone     -5.16 to -2.18, but
                                                             u_port_6/scan_in[12] worse
scan_clk_trunk_1_615                 LVT to SLVT             -5.16 to -2.02
scan_clk_trunk_0_408_east_repeater   LVT to SLVT             -2.02 to +1.24
scan_clk_trunk_0_408_east            LVT to SLVT             +1.24 to +3.45
scan_clk_trunk_head                  RVT to LVT              +3.45 to +6.74
===================================  ======================  ========================

u_port_4, u_port_6 and u_port_7 then read +9.3 to +9.5 ps. The fresh-session apply read setup
+11.34 ps and hold +4.16 ps. scan_clk is held low in the functional mode, so no functional path
moved.

Sign-off
--------

=================  ===========  =====================================================================
step               time         result
=================  ===========  =====================================================================
signoff-port       4,049 s      S18: SIGNOFF PASS sch_port, 27 checks, figures as S17 (same layout)
gds-top            3,673 s      failed in the balance apply (above); the rest of that make signoff
                                was stopped
handoff-top        about 25 min commit 01c88b3: balance, ECO, port-hold, final, GDS, views and hand-off
signoff-top        stopped      slack failed (above); stopped after it
handoff-top        15 min       commit 3d1f75a: scan-hold, final, GDS, views and hand-off
signoff-top        3,572 s      S18: SIGNOFF PASS sch_top, 29 checks
scan-sim-routed    1,393 s      SCAN SIM PASS at both levels (32 partition chains of 167 to 351
                                flops, 274 top chains with the partitions' netlists), each
                                self-test reporting its broken chain alone
=================  ===========  =====================================================================

S18's top figures, written to ``runs/signoff.csv`` by ``--record``: setup +7.2 ps (func, SS) and
hold +4.2 ps (FF, both modes) at worst, 35,880 timed endpoints, 5,810.9 um2 of cells, 656,398 um of
wire, 211.9 mW, static IR drop 0.95%. Hold in shift at FF is +4.16 ps. Its mutant item ran the
testbench of commit 3d1f75a (27 of 30, 16 of 20) and lists survivors 10, 18, 25, 90, 96, 98 and 106.
The testbench scenarios merged afterwards (commit 70a2982) catch 106. The partition's run was made
at commit 94932ec and the top's at 3d1f75a. The partition's inputs are the same at both.

Own checks
----------

After S18, on its layout netlists and parasitics (``make own-checks OWN_JOBS=4``, then the
self-tests beside ``make xcheck xcheck-self-test``, from 02:48 to about 03:30 UTC):

==========================  =========================================================================
check                       result
==========================  =========================================================================
flat_timing, func           met at SS, TT and FF: setup +6.1 ps at SS, hold +23.9, +12.2, +4.0 ps
flat_timing, shift          met at TT and FF (+7.8, +4.0 ps hold); FAIL at SS, hold -7.4 ps on 4
                            endpoints (-10.5 ps in all) from ``u_port_5/u_control.u_gcl_arbiter
                            .gcl_wdata[2]`` into ``u_gate_memory.write_data[1][36]``
clock_report, func          FAIL: core_clk 578.3 to 648.7 ps (limit 600) at
                            ``u_gate_memory.address[0][16]``, skew 70.4 ps; ring_clk 507.7 ps,
                            port_clk 223.5 ps, all skews met
clock_report, shift         PASS: scan_clk 740.3 to 828.5 ps, skew 88.2 ps
cell_mix                    PASS: hold buffers 6.12% (partition) and 6.04% (top) of cell area, SLVT
                            11.05% and 7.66% of cells
hold_report (TT, flat)      PASS, worst +7.8 ps (shift)
self-tests                  each of the four fails on its doctored input, as it must
xcheck                      PASS, 2,599 cycles; its self-test catches the planted fault
==========================  =========================================================================

The shift miss at SS is the scan-hold stage's doing. Its four trunk swaps launch the east
partitions' scan flops earlier, and it judged them on the partition's views, whose output arcs read
this path about 15 ps better than the flat netlist (S18 shift at SS: +7.9 ps). The FF miss of the
earlier layout's flat check (-2.2 ps on T13) is met. The insertion delay grew from T13's 614.4 ps
with R3's later partition registers, to which the top is balanced. Neither is repaired here; both
stand in ``signoff/pending``.
