T11: the top on P11's views
===========================

T11 builds the top with ``make grt-top`` and ``make route-top`` on the views and measured latency of
the routed partition P11 (after its ECO stage), with the top's flow of commit 2590f00 and, from the
second global route on, the resistance-aware global route of commit 89932b0. Floorplan to global
route took 27 minutes on 8 threads (21:04 to 21:31).

Clock tree
----------

The tree stage balances the top's own registers to the partitions' registers, each taken as its clock
pin's arrival plus the partition's measured mean latency (``sch_port_ss.latency``: core_clk 290.4 ps,
ring_clk 167.4 ps, scan_clk 421.8 ps), by BUFx4 delay buffers in front of the earlier side::

    balance core_clk: partitions 525.4 ps, top 483.0 ps, difference 42.4 ps
    balance core_clk: partitions 525.5 ps, top 507.7 ps, difference 17.8 ps
    balance core_clk: partitions 525.5 ps, top 531.8 ps, difference -6.4 ps
    balance ring_clk: partitions 404.3 ps, top 411.8 ps, difference -7.5 ps
    balance scan_clk: partitions 657.2 ps, top 553.7 ps, difference 103.5 ps
    ...
    balance scan_clk: partitions 657.6 ps, top 650.8 ps, difference 6.8 ps

The partitions' core_clk pins thus come about 235 ps after the chip's clock pin on the estimate, and
the top's own registers, behind two BUFx4 balance buffers, about 532 ps on average. The top's own
tree is deep: the latest register on the global route's worst path, ``u_ring_node.core_up``, is
clocked 615.7 ps after the pin at SS, through the two balance buffers (55.6 ps), the AO21x1 RVT test
mux (82.2 ps), the root and nine BUFx12 LVT levels and a BUFx8 leaf. That is over the 600 ps
insertion limit on the estimate; the flat clock check on the routed top will give the figure.

After its repairs the stage read setup -14.25 ps and hold +2.41 ps at SS, TT and FF on the placement
estimate, with 1,730 hold buffers; 148,072 um2 of cells (66%).

Global route
------------

The first global route of T11 ran as T10's, without resistance-aware layer assignment, and the stage's
gate stopped it::

    global-route gate: setup -36.41 ps, hold -0.24 ps, gate -15.0 ps

The worst path ran from ``u_ring_node.core_up`` (x = 75 um) to the output ``gnt_ready`` on the north
edge (x = 419 um), through four repeaters over about 409 um (377 ps from the clock pin of the flop to
the port), launched at 615.7 ps and judged against the crossbar's reference register at 558.0 ps.
With the route resistance-aware (``flow/sch_top/route_global.tcl``), as at the partition, the stage
ended::

    global-route gate: setup 1.23 ps, hold 9.17 ps, gate -15.0 ps

with 416 repeaters on 198 nets and 77 hold buffers after the first route, 104 repeaters on 80 nets and
161 hold buffers after the second. It took 6 minutes on 6 threads.

Detailed route, clock balance and ECO
-------------------------------------

``make route-top`` (7 threads, beside the partition's sign-off run S12 on 8) routed the top clean in
8 iterations, 44 min 46 s of routing at a peak of 15.2 GB, 649,533 um of wire::

    iteration    0       1      2      3   4  5  6  7
    violations   10,437  1,605  1,063  19  6  5  5  0

``make gds-top views-top`` (12 threads) then ran the balance stage, the ECO stage, the final database,
the GDS and the views. The balance stage on the routed top's extraction at SS, through 39 threshold
swaps on the trunk and balance buffers (``5_2_balance.log``)::

    balance core_clk: partitions 550.1 ps, top 493.3 ps, difference 56.7 ps, pins 19.0 ps apart
    balance core_clk: partitions 522.6 ps, top 508.9 ps, difference 13.7 ps, pins 4.0 ps apart
    balance ring_clk: partitions 445.0 ps, top 378.2 ps, difference 66.8 ps, pins 36.5 ps apart
    balance ring_clk: partitions 421.6 ps, top 378.5 ps, difference 43.1 ps, pins 4.6 ps apart
    balance scan_clk: partitions 685.0 ps, top 612.9 ps, difference 72.1 ps, pins 10.2 ps apart
    balance scan_clk: partitions 650.0 ps, top 643.1 ps, difference 6.9 ps, pins 9.5 ps apart

As in T9 and T10, the extracted trunks came out slower than their estimate (the partitions' registers
57 ps after the top's for core_clk, where the tree stage had balanced them within 6.4 ps); the stage
made the trunk faster and brought the eight pins within 4.0 ps. ring_clk was left 43.1 ps apart, since
its swaps ran out before the difference closed. Its fresh session read setup +45.28 ps and hold
+8.68 ps at SS.

The ECO stage (SS, TT and FF) found hold -19.93 ps before its swaps and 140 endpoints under its 4 ps
target; after 124 swaps (17 of them on clock edges) it left 63 endpoints without a helping swap, and
its fresh session read::

    eco_apply: worst setup 45.28 ps, worst hold -12.23 ps after the swaps

The endpoints left are nearly all the partitions' ``time_now`` inputs, above all partition 4's (16 of
them, down to -12.14 ps at ``u_port_4/time_now[9]``), with a few ``req_length`` and ``scan_in`` inputs:
the same class as T10's (-17.07 ps there). They need delay on the top's time bus to the partitions,
which a threshold swap in place does not give; the ECO stage has no buffer insertion yet. T11 has had
no whole sign-off run.

Flat checks on T11
------------------

The own checks ``scripts/clock_report.tcl`` (func and shift) and ``scripts/flat_timing.tcl`` (func
only) ran flat at SS on T11 after its ECO stage, with P11 in its eight places. They read the views'
netlists and SPEF (``build/sch_port/views/sch_port.v`` and ``sch_port_ss.spef``, ``build/sch_top/views/
sch_top.v`` and ``sch_top_ss.spef``), not a sign-off run's, since T11 has had none; 629,238
instances. The other five mode and corner runs of flat timing and the TT hold report were not run.

Clock report, func, SS (``CLOCK REPORT FAIL``)::

    domain               sinks  SRAMs   first ps    last ps  skew ps  last sink
    core_clk             86848     12      447.6      606.9    159.3  u_intake.input_stream[0][29]$_DFF_P_/CLK
      in top              5712     12      447.6      606.9    159.3
      in u_port_0        10142      0      545.6      579.5     33.8
      ...                                  (u_port_1 to u_port_7: 544.6 to 583.0, 33.8 each)
    port_clk_N             376      0      194.1      202.2      7.2  (each of the eight)
    ring_clk              1575      0      393.5      466.8     73.3
      in top               223      0      393.5      432.0     38.5
      in u_port_N          169      0      456.1      466.8      5.3
    core_clk: insertion 606.9 ps at u_intake.input_stream[0][29]$_DFF_P_/CLK, limit 600.0
    core_clk: skew 159.3 ps from u_gate_memory.u_gcl_mem_5.u_mem/clk to u_intake.input_stream[0][29]$_DFF_P_/CLK, limit 100.0

Clock report, shift, SS (``CLOCK REPORT FAIL``): scan_clk 590.3 to 749.6 ps, skew 159.3 ps (the
partitions 686.6 to 731.0 ps, 33.8 ps within each); the script holds scan_clk to the 600 ps insertion
limit as well.

Against T9 (core_clk 416 to 756 ps with 340 ps of skew, ring_clk 237 ps of skew), the partitions'
registers now sit within 38 ps of each other across all eight (544.6 to 583.0 ps), ring_clk and every
port_clk meet their limits, and core_clk misses by 6.9 ps of insertion at the top's own intake
register. The skew of 159.3 ps runs from the SRAMs' early branch (447.6 ps, placed 70 to 130 ps before
the flops by design) to that intake register, since the report counts the SRAM clock pins as sinks;
the spread among the flops alone was not read. Next: the top's own tree
faster (SLVT test mux and buffers) so that its latest registers come earlier, and the SRAM branch
within 100 ps of the latest register.

Flat timing, func, SS: every group met; setup +22.8 ps (inside a partition,
``u_port_4/u_projection.proj_p[30]``), +426.5 ps top to partition, +665.4 ps partition to top; hold
+19.6 ps (inside the top), +78.8 ps top to partition, +141.7 ps partition to top. T9 had -129.4 ps of
setup on 448 request-intake endpoints and -76.0 ps of hold on grant outputs here.

The other five runs of flat timing, made after the first three on the same inputs (3 threads each,
side by side):

=====  ======  ============================  ============================================================
mode   corner  setup, every endpoint         hold, every endpoint
=====  ======  ============================  ============================================================
func   TT      +63.5 ps                      +0.9 ps (FLAT TIMING PASS)
func   FF      +81.2 ps                      -55.3 ps on 775 endpoints, 719 of them top to partition,
                                             worst ``u_port_4/u_request_input.request_deadline[13]`` D
shift  SS      +1,725.3 ps                   +9.0 ps (FLAT TIMING PASS)
shift  TT      +2,684.3 ps                   -25.1 ps on 209, worst ``u_port_5/time_value[32]`` D
shift  FF      +3,221.4 ps                   -83.2 ps on 1,028, worst ``u_port_5/time_value[32]`` D
=====  ======  ============================  ============================================================

Flat, hold from the top into the partitions fails at FF in both modes and at TT in shift, by far more
than the ECO stage's hierarchical reading on the partition's FF view (-12.23 ps). The top is balanced
to the partitions at SS only; at FF the partition's registers come 199.6 ps after its pin against 290.4
at SS, a smaller share than the trunk and the top's own tree keep, so the partitions' registers come
late against the top's at FF. Why the view reads 43 ps better than flat at FF was not traced in this
session. Next: balance and repair hold flat at FF (or on views that agree with flat timing there),
with delay cells on the top's buses into the partitions.

TT hold report
--------------

``make hold-report`` with the views' netlists and TT SPEF of P11 and T11 in place of a sign-off run's
(``HOLD REPORT FAIL``)::

    level     hold buffers     area um2  cell area um2  share %
    sch_port          7150        521.2        10581.6     4.93
    sch_top           1968        200.9         5289.7     3.80
    HOLD REPORT FAIL
      sch_port: hold -25.1 ps in shift mode at u_port_5/time_value[32]$_DFF_P_/D, 195 endpoints below zero
      sch_top: hold -12.4 ps in shift mode at gnt_data[39], 14 endpoints below zero

In func at TT hold is met at both levels (+0.9 ps at the top's ``gnt_data[39]``). The shift misses are
the top-to-partition paths of the flat timing above and the top's grant outputs; the hold-buffer shares
are within the 8% bar at both levels.
