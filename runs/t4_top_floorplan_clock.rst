T4: the top with port rows, shorter clock trunks and SRAM branches by arrival
=============================================================================

The top was floorplanned again with rows below the partitions, placed, and taken through clock trees
and global route on the views that run P7 wrote from its clock-tree stage (each clock's test mux
beside its clock pin, latency from the pin as built). Detailed routing was not run. Commands:
``make run-floorplan-top run-place-top``, ``run-cts-top`` and ``run-grt-top`` with ``PORT_VIEWS``
naming those views and ``NUM_CORES=3``, on the synthesized netlist of run T3.
Figures below are at SS unless named, on placement-estimated parasitics (clock wires on M6) at the
clock-tree stage and on global-route parasitics at global route, read with OpenSTA on each stage's
database with the functional and shift constraints. They rest on the partition's clock-tree views and
the typical-only SRAM models, so they are estimates.

Port rows
---------

T3 left 856 south ports without a top buffer, because the top had no row below the partitions and a
cell on those nets was legalized 200 um away in the band. The floorplan now keeps eight rows (2.16
um) on the core's south edge and stands the partitions 16 rows above it, on the same tracks as
before; the die stays at 835.7 x 278.6 um (232,861 um2, 3.0:1) and the band gives up 4.3 um of
height. ``buffer_ports`` moved from global route to placement at both levels, and the dont_touch of
the south nets went. On the placed top::

    PASS sch_top/partition_row          partitions in one row 2.16 um above the port rows at the south edge of the core
    PASS sch_top/port_rows              8 port rows below the partitions, 0 partitions without one beneath
    PASS sch_top/port_buffers           856 south ports with a buffer of their own in the port rows, 0 without
    PASS sch_top/memories               12 memories, 0 off plan

The floorplan check's self-test catches six of six deliberate faults, two of them new (the port rows
removed, a port buffer moved into the band). The port rows hold 1,768 um2 of sites at 5% use; the
band's rows hold 4,991 um2 of cells in 51,778 um2 (10%) beside the SRAMs.

Clock trunks
------------

On T3's tree the core_clk trunk took 336 ps to the partition pins::

    stage                                  T3 (late, SS)     T4 (late, SS)
    port driver and wire to the first      68 ps             37 ps (head)
    first buffer                           63 ps (BUFx24)    48 ps (head BUFx12)
    drop to the band's lowest row          in the above      11 ps
    root                                   in the above      37 ps (BUFx16f, one per half)
    207 um to the quarter point            48 ps             43 ps
    quarter-point buffer                   60 ps (BUFx24)    51 ps (BUFx16f)
    104 um and eighth-point buffer         58 ps             49 ps (BUFx12f)
    52 um and a BUFx8 at each pin          38 ps             14 ps (no pin buffer)
    partition pins                         335 to 339 ps     290 to 294 ps

The port's ``BUFx2`` driver fed about 280 um of wire to the top's clock mux and the trunk's root, one
``BUFx24`` drove both 207 um halves, and every pin had a buffer of its own. The trunk now starts at a
``BUFx12`` head beside the clock pin, two roots side by side each drive one half, and the last level
drives its two pins directly. Trials on the placement of T3 with the mux beside the pin gave 247 ps;
in T4 the port net still has 83 ps of slew at the head, because the tree builder moved the top's
clock muxes from beside the pins by up to 67 um along the edge and 30 um below it (``_33909_`` at
406, 249 um, the pin at 424, 279 um) and cloned the ring mux beside the ring flops
(``clone_1__34285_``). Keeping the muxes fixed
through the tree builder is the next change. Midpoints of early and late arrival, as the balance and
the clock report count them:

=========  =======================  =======================
clock      pins at the clock tree   pins at global route
=========  =======================  =======================
core_clk   272.3 to 276.6 ps        286.2 to 298.9 ps
ring_clk   270.2 to 276.4 ps        293.1 to 303.4 ps
scan_clk   287.4 to 293.9 ps        307.7 to 350.5 ps
=========  =======================  =======================

The core_clk and ring_clk trunks stay under 300 ps and within 13 ps across the eight pins at global
route, but above the 280 ps aimed at. On the global route the scan_clk trunk spreads by 43 ps,
against 20 ps allowed across the eight pins; its estimate at the clock tree spread by 6.5 ps, so the router took
different layers or detours on its branches, which this run did not trace.

Balance and insertion
---------------------

P7's view puts the core_clk flops 310 to 392 ps after the partition pin at SS (midpoint 351 ps,
against about 300 ps planned), so the partitions' mean comes at 626 ps and the top's flops, at 461 ps
after the tree builder, needed seven ``BUFx4`` in front of the top's clock mux::

    balance core_clk: partitions 625.6 ps, top 460.9 ps, difference 164.7 ps
    ...
    balance core_clk: partitions 625.6 ps, top 610.4 ps, difference 15.2 ps
    balance core_clk: partitions 625.6 ps, top 634.5 ps, difference -8.9 ps
    balance ring_clk: partitions 483.5 ps, top 388.3 ps, difference 95.2 ps
    ...
    balance ring_clk: partitions 476.6 ps, top 466.5 ps, difference 10.1 ps
    balance scan_clk: partitions 808.7 ps, top 710.9 ps, difference 97.8 ps
    ...
    balance scan_clk: partitions 809.0 ps, top 810.2 ps, difference -1.2 ps

The balance now stops within 10 ps, within half of its last step, or when the difference changes
sign; before, it ran on until the sign changed and could overshoot by a whole step.

Flat figures count the partitions' flops as pin arrival plus the view's clock tree path (310 to
392 ps for core_clk, 192 to 210 ps for ring_clk, 472 to 561 ps for scan_clk); T3's come from the own
check clock_report on the routed and extracted top (run S2):

==============================  ================  ================  ================
figure (SS)                     T3 routed, flat   T4 clock tree     T4 global route
==============================  ================  ================  ================
core_clk, top's flops           493 to 612 ps     620 to 689 ps     649 to 733 ps
                                                  (mean 637)        (mean 672)
core_clk, partitions' flops     642 to 741 ps     582 to 668 ps     596 to 691 ps
                                                  (mean 626)        (mean 641)
core_clk insertion, skew        741 ps, 247 ps    689 ps, 106 ps    733 ps, 137 ps
ring_clk insertion, skew        690 ps, 225 ps    486 ps, 77 ps     513 ps, 67 ps
scan_clk insertion, skew        994 ps, 295 ps    863 ps, 104 ps    942 ps, 162 ps
top's own spread, core_clk      119 ps            68 ps             84 ps
==============================  ================  ================  ================

The flat insertion of core_clk misses the specification's 600 ps: the partition's own tree takes
310 to 392 ps from its pin, so the trunk would have to stay under about 208 ps, and balancing the top
to the partitions' mean then puts the top's flops near 637 ps as well.

SRAM branches
-------------

On T3's tree each SRAM hung on the nearest buffer one level above the leaves through a ``BUFx4``,
which brought its clock 50 ps after the flops that write it, against the SRAM's 50 ps hold time::

    u_lookup.bank_write_data[1][43]/CLK          263.5   (FF)
    u_lookup_u_stream_mem_1_u_mem_clock/Y        311.7
    library hold time                             50.0   slack -48.3 ps at wd_in[43]

Before hold repair 906 write-data pins missed hold at FF on a trial of the new floorplan. Each SRAM
now takes the tree buffer nearest to it whose output comes at least 70 ps before the mean of the core
flops, through a ``BUFx12``; the delay cells on SRAM inputs fell from 890 to 103 on the same trial
placement (on P6's views), and T4 has 132 at the clock tree and 135 at global route.

Hold buffers
------------

The clock-tree stage left hold met on the placement estimate with 2,933 delay cells (299.3 um2, 5.59%
of the top's cell area). The global-route stage's repair, which T3 ran on the platform's default clock
wire (51 ohm/um, four times M6's), had found 2,180 more endpoints and added 3,339 cells on a trial;
with the clock wires estimated on M6 as in the clock-tree stage it found 99 and added 100.

Cells named by the hold repair, counted as the own check cell_mix counts them and sorted by the pin
that they delay:

================================  ==============  ==============
hold cells by endpoint            clock tree      global route
================================  ==============  ==============
top flops, scan input (SI)        638             668
top flops, data input (D)         358             358
partition ``time_now``            523             543
partition ``scan_in``             458             480
partition ``gcl_rdata``           318             336
partition request pins            337             344
SRAM inputs                       132             135
partition MAC inputs              0               0
all                               2,933 (5.59%)   3,033 (5.74%)
================================  ==============  ==============

The hold buffers stay under the specification's 8% at both stages (T3: 11.34% routed). The MAC
inputs need no top cell: P7 holds them behind its own pins. The chain inputs still take 480 cells
(1.9 a pin): the top's scan_clk flops and the partitions' scan flops meet on their means (810 and
809 ps), but each side carries 5% of OCV over some 800 ps of scan_clk insertion that the two paths
do not share, and the top's spread (68 ps) and the partition's (89 ps in its view) add to it, so
the early chain data from the top's mean misses the late partition flop by about 45 ps at SS.

Timing
------

Worst slack of each mode and corner, with the endpoints below zero; setup in shift mode is met with
more than 1.5 ns everywhere:

=====================  ==================  ==================
figure                 clock tree          global route
=====================  ==================  ==================
func setup, SS         -31.1 ps (2)        -20.0 ps (2)
func setup, TT, FF     +27.6, +62.3 ps     +65.8, +110.9 ps
func hold, SS          +10.1 ps            -25.2 ps (110)
func hold, TT          +16.0 ps            +9.9 ps
func hold, FF          +9.2 ps             +1.2 ps
shift hold, SS         -11.9 ps (18)       -43.9 ps (223)
shift hold, TT         +1.2 ps             -19.6 ps (43)
shift hold, FF         +0.8 ps             -14.1 ps (40)
slew and cap           5 pins              0
global-route overflow  not run             none
=====================  ==================  ==================

The setup misses are ``gnt_ready`` from the ring node's ``core_up`` flop at the clock tree and
``req_data[0]`` into ``u_intake.input_valid[0]`` at global route, two endpoints each; the request
ports count from the top's mean, which the balance moved 174 ps later. The hold misses at global route
are SRAM read data into the lookup's flops in func (``u_stream_mem_1`` hangs on the root of the tree,
7 um away, and its clock comes 300 ps before the flops' mean rather than 40 to 70 ps), the
partitions' gate-list write data into ``u_gate_memory`` in shift (``u_port_1/gcl_wdata[4]``, -43.9
ps), and request inputs at TT and FF in shift.

Open
----

- core_clk insertion across the hierarchy is 733 ps and its skew 137 ps at global route, against
  600 ps and 100 ps: the partition's own tree (310 to 392 ps in P7's view) with a 290 ps trunk cannot
  meet 600 ps, and the top's flops balanced to the partitions' mean spread 84 ps.
- The top's clock muxes left their places beside the pins in the tree builder (up to 67 um), which
  gave the port net 83 ps of slew at the trunk heads; they should stay fixed through the tree
  builder.
- The SRAM branch takes the nearest buffer that is early enough, however early; it needs a window
  (for example 70 to 120 ps before the flops' mean), which would remove the read-data hold misses.
- The scan_clk trunk spreads by 43 ps at global route; not traced.
- 480 delay cells on the partitions' chain inputs remain, and shift hold misses by 43.9 ps at SS at
  global route.
- Detailed routing, extraction and sign-off were not run on T4, and the own checks (clock report,
  flat timing, cell mix) were not run on it, since they read the routed database.
- The partition's views are those of P7's clock-tree stage, so its latency and pin budgets will
  move with its routing.
