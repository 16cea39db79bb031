T4: the top with port rows, shorter clock trunks and SRAM branches by arrival
=============================================================================

The top was floorplanned again with rows below the partitions, placed, and taken through clock trees
and global route on the views that run P7 wrote from its clock-tree stage (each clock's test mux
beside its clock pin, latency from the pin as built). Detailed routing was not run. Commands:
``make run-floorplan-top run-place-top``, ``run-cts-top`` and ``run-grt-top`` with ``PORT_VIEWS``
naming those views and ``NUM_CORES=3``, on the synthesized netlist of run T3. The clock-tree stage
and global route ran twice on the same placement: the first pass showed that the tree builder moved
the top's clock muxes off their pins and that one SRAM took the tree's root, and the final pass holds
the muxes in place and bounds the SRAM branch from both sides. The figures are the final pass's
unless marked as the first.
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
    port driver and wire to the first      68 ps             10 ps (head)
    first buffer                           63 ps (BUFx24)    35 ps (head BUFx12)
    drop to the band's lowest row          in the above      11 ps
    root                                   in the above      36 ps (BUFx16f, one per half)
    207 um to the quarter point            48 ps             43 ps
    quarter-point buffer                   60 ps (BUFx24)    52 ps (BUFx16f)
    104 um and eighth-point buffer         58 ps             48 ps (BUFx12f)
    52 um and a BUFx8 at each pin          38 ps             15 ps (no pin buffer)
    partition pins                         335 to 339 ps     249 to 253 ps

The port's ``BUFx2`` driver fed about 280 um of wire to the top's clock mux and the trunk's root, one
``BUFx24`` drove both 207 um halves, and every pin had a buffer of its own. The trunk now starts at a
``BUFx12`` head beside the clock pin, two roots side by side each drive one half, and the last level
drives its two pins directly. In the first pass the tree builder moved the top's clock muxes by up to
67 um along the edge and 30 um below it (``_33909_`` at 406, 249 um, the pin at 424, 279 um) and
cloned the ring mux beside the ring flops, so the port net had 83 ps of slew at the heads and the
pins came at 290 to 294 ps. The muxes now stay fixed through the tree builder. Midpoints of early and
late arrival, as the balance and the clock report count them:

=========  =======================  =======================  =======================
clock      first pass, clock tree   pins at the clock tree   pins at global route
=========  =======================  =======================  =======================
core_clk   272.3 to 276.6 ps        234.3 to 238.6 ps        251.2 to 261.2 ps
ring_clk   270.2 to 276.4 ps        233.1 to 239.2 ps        250.5 to 296.5 ps
scan_clk   287.4 to 293.9 ps        234.2 to 240.7 ps        257.0 to 300.0 ps
=========  =======================  =======================  =======================

The core_clk trunk stays under 280 ps and within 10 ps across the eight pins at global route. The
ring_clk and scan_clk trunks, equal within 6.5 ps on the estimate, spread by 46 ps and 43 ps on the
global route, against 20 ps allowed; the router gave their branches different layers or detours,
which this run did not trace.

Balance and insertion
---------------------

P7's view puts the core_clk flops 310 to 392 ps after the partition pin at SS (midpoint 351 ps,
against about 300 ps planned), so the partitions' mean comes at 584 ps and the top's flops, at 494 ps
after the tree builder, needed four ``BUFx4`` in front of the top's clock mux (seven in the first
pass, whose trunk was 40 ps slower)::

    balance core_clk: partitions 584.4 ps, top 493.7 ps, difference 90.7 ps
    ...
    balance core_clk: partitions 584.3 ps, top 590.7 ps, difference -6.4 ps
    balance ring_clk: partitions 437.8 ps, top 393.4 ps, difference 44.3 ps
    ...
    balance ring_clk: partitions 438.0 ps, top 441.6 ps, difference -3.6 ps
    balance scan_clk: partitions 753.5 ps, top 567.5 ps, difference 186.0 ps
    ...
    balance scan_clk: partitions 754.0 ps, top 761.3 ps, difference -7.4 ps

The balance now stops within 10 ps, within half of its last step, or when the difference changes
sign; before, it ran on until the sign changed and could overshoot by a whole step.

Flat figures count the partitions' flops as pin arrival plus the view's clock tree path (310 to
392 ps for core_clk, 192 to 210 ps for ring_clk, 472 to 561 ps for scan_clk); T3's come from the own
check clock_report on the routed and extracted top (run S2):

==============================  ================  ================  ================
figure (SS)                     T3 routed, flat   T4 clock tree     T4 global route
==============================  ================  ================  ================
core_clk, top's flops           493 to 612 ps     580 to 644 ps     612 to 689 ps
                                                  (mean 595)        (mean 634)
core_clk, partitions' flops     642 to 741 ps     544 to 630 ps     561 to 653 ps
                                                  (mean 588)        (mean 607)
core_clk insertion, skew        741 ps, 247 ps    644 ps, 100 ps    689 ps, 128 ps
ring_clk insertion, skew        690 ps, 225 ps    502 ps, 77 ps     546 ps, 103 ps
scan_clk insertion, skew        994 ps, 295 ps    816 ps, 110 ps    866 ps, 137 ps
top's own spread, core_clk      119 ps            64 ps             77 ps
==============================  ================  ================  ================

In the first pass, core_clk came to 689 ps with 106 ps of skew at the clock tree and 733 ps with 137
ps at global route.

The flat insertion of core_clk misses the specification's 600 ps: the partition's own tree takes
310 to 392 ps from its pin, so the trunk would have to stay under about 208 ps, and balancing the top
to the partitions' mean then puts the top's latest flops near the partitions' latest as well.

SRAM branches
-------------

Up to T3 each SRAM hung on the nearest buffer one level above the leaves through a ``BUFx4``. On a
trial of the new floorplan (on P6's views) that brought its clock 50 ps after the flops that write
it, against the SRAM's 50 ps hold time::

    u_lookup.bank_write_data[1][43]/CLK          263.5   (FF)
    u_lookup_u_stream_mem_1_u_mem_clock/Y        311.7
    library hold time                             50.0   slack -48.3 ps at wd_in[43]

Before hold repair 906 write-data pins missed hold at FF on that trial. Each SRAM
now takes the tree buffer nearest to it whose output comes 70 to 130 ps before the mean of the core
flops (else the latest one before that), through a ``BUFx12``; the delay cells on SRAM inputs fell
from 890 to 103 on the same trial placement (on P6's views). Without the 130 ps bound, in the first
pass, ``u_stream_mem_1`` took the tree's root 7 um away and clocked 300 ps before the flops, and its
read data missed hold by 25.2 ps at global route (110 endpoints). With the bound the SRAMs clock at
530 to 611 ps against the flops' 580 to 644 ps, and the SRAM inputs take 307 delay cells.

Hold buffers
------------

The clock-tree stage left hold met on the placement estimate with 3,389 delay cells (345.9 um2, 6.40%
of the top's cell area; 2,933 and 5.59% in the first pass). The global-route stage's repair, which T3
ran on the platform's default clock wire (51 ohm/um, four times M6's), had found 2,180 more endpoints
and added 3,339 cells on a trial; with the clock wires estimated on M6 as in the clock-tree stage it
found 48 and added 48 (99 and 100 in the first pass).

Cells named by the hold repair, counted as the own check cell_mix counts them and sorted by the pin
that they delay:

================================  ==============  ==============  ==============
hold cells by endpoint            first pass,     clock tree      global route
                                  global route
================================  ==============  ==============  ==============
top flops, scan input (SI)        668             682             704
top flops, data input (D)         358             354             354
partition ``time_now``            543             639             642
partition ``scan_in``             480             511             511
partition ``gcl_rdata``           336             430             436
partition request pins            344             391             396
SRAM inputs                       135             307             318
partition MAC inputs              0               0               0
all                               3,033 (5.74%)   3,389 (6.40%)   3,437 (6.46%)
================================  ==============  ==============  ==============

The hold buffers stay under the specification's 8% at both stages (T3: 11.34% routed). The MAC
inputs need no top cell: P7 holds them behind its own pins. The chain inputs still take 511 cells
(two a pin): the top's scan_clk flops and the partitions' scan flops meet on their means (761 and
754 ps), but each side carries 5% of OCV over some 750 ps of scan_clk insertion that the two paths do
not share, and the top's spread (77 ps) and the partition's (89 ps in its view) add to it, so the
early chain data from the top's mean misses the late partition flop by about 45 ps at SS before
repair. The same holds for the core_clk pins into the partitions (``time_now``, ``gcl_rdata`` and the
request pins), which took more cells in the final pass because the balance now delays the top by 97
ps instead of 174 ps. The SRAM inputs took more because no SRAM clocks 300 ps early any more.

Timing
------

Worst slack of each mode and corner, with the endpoints below zero; setup in shift mode is met with
more than 1.5 ns everywhere:

=====================  ==================  ==================  ==================
figure                 first pass,         clock tree          global route
                       global route
=====================  ==================  ==================  ==================
func setup, SS         -20.0 ps (2)        -52.5 ps (1)        -5.3 ps (1)
func setup, TT, FF     +65.8, +110.9 ps    +11.5, +49.3 ps     +64.1, +104.3 ps
func hold, SS          -25.2 ps (110)      +14.1 ps            -3.6 ps (2)
func hold, TT          +9.9 ps             +16.0 ps            +8.5 ps
func hold, FF          +1.2 ps             +8.8 ps             +0.7 ps
shift hold, SS         -43.9 ps (223)      -2.4 ps (2)         -16.5 ps (12)
shift hold, TT         -19.6 ps (43)       +2.2 ps             -10.0 ps (46)
shift hold, FF         -14.1 ps (40)       -5.7 ps (44)        -27.7 ps (155)
slew and cap           0                   1 pin               3 pins
global-route overflow  none                not run             none
=====================  ==================  ==================  ==================

The setup miss is ``gnt_ready`` from the ring node's ``core_up`` flop, whose output budget counts
from the top's mean. The hold misses at global route are the partitions' gate-list write data into
``u_gate_memory`` in func at SS (``u_port_7/gcl_wdata[22]``, two endpoints), and in shift the request
and ring inputs at SS and TT and the top's request registers into the partitions' request pins at FF
(``u_crossbar.req_ingress[17]`` to ``u_port_5/req_ingress[2]``, -27.7 ps, 155 endpoints): the hold
repair ran at SS and FF on the placement estimate, and global routing moved these paths. Global
routing left no overflow (no congestion report is written, and the router stops on overflow).

Open
----

- core_clk insertion across the hierarchy is 689 ps and its skew 128 ps at global route (644 ps and
  100 ps at the clock tree), against 600 ps and 100 ps: the partition's own tree (310 to 392 ps in
  P7's view) with a 250 ps trunk cannot meet 600 ps, and the top's flops balanced to the partitions'
  mean spread 77 ps. ring_clk skew is 103 ps and scan_clk 137 ps at global route.
- The ring_clk and scan_clk trunks spread by 46 ps and 43 ps at global route; not traced.
- Hold misses at global route in both modes (worst -27.7 ps at FF in shift), since hold was repaired
  on the placement estimate before routing.
- 511 delay cells on the partitions' chain inputs and about 1,470 on the other core_clk partition
  inputs remain; the hold buffers are 6.46% of the top's cell area.
- Setup misses by 5.3 ps on ``gnt_ready``.
- Detailed routing, extraction and sign-off were not run on T4, and neither were the own checks
  (clock report, flat timing, cell mix, hold report), which read the routed database; the figures
  here come from OpenSTA sessions on the stage databases.
- The partition's views are those of P7's clock-tree stage, so its latency and pin budgets will
  move with its routing.

From the floorplan chapter
--------------------------

The floorplan chapter of the specification carried the text below until release 1.0, when it was
rewritten to give the clock trees as built; it is kept here unchanged.

At the clock-tree stage of run P7 (SS, placement
parasitics) the core flops come 332 to 389 ps after the pin, ring 208 to 212 ps, port 200 to 220 ps,
and in shift every domain 498 to 556 ps.

On the routed partition the core tree measures 466 ps from the partition pin at SS in sign-off (run S1),
including the port's driver, with 46 ps of skew. The partition's routed view gives a mean clock tree
path of about 201 ps for core_clk, against 306 ps in the placed abstract that run T1 balanced the top
to. The trunk alone takes about 330 ps at SS on the placement estimate, so core_clk insertion across the
hierarchy is over the 600 ps budget on that estimate. The trunk's first level (207 um of wire at the
quarter points) and the port's driver are the largest terms.

Measured flat on the routed top (run T3, own check clock_report at SS), the partitions' flops come
about 150 ps after the top's: core_clk reaches the top's flops after 493 to 612 ps and the partitions'
after 642 to 741 ps, so skew across the hierarchy is 247 ps and insertion 741 ps. The view's clock
tree path (about 201 ps) matches the partition alone with an ideal clock pin (mean 206 ps), but flat
the partitions' flops come 320 to 380 ps after their pins: each partition clock pin drives a wire of
about 90 um to its clock mux near the middle of the partition, which the views do not see. The clock
muxes belong beside the clock pins, and the top's balancing on the latency measured flat.

From run P7 on the partition's clock muxes stand beside its clock pins, and its views carry the
latency from the pin as built: 310 to 392 ps for core_clk at SS. Run T4, on those views, with the
trunk above and the top's flops balanced to the partitions' mean, gives at SS (midpoints of early and
late arrival):

==============================  ==================  ==================
figure (run T4)                 clock tree          global route
==============================  ==================  ==================
core_clk at the partition pins  234 to 239 ps       251 to 261 ps
ring_clk at the partition pins  233 to 239 ps       251 to 297 ps
scan_clk at the partition pins  234 to 241 ps       257 to 300 ps
core_clk, top's flops           580 to 644 ps       612 to 689 ps
core_clk, partitions' flops     544 to 630 ps       561 to 653 ps
core_clk insertion, skew        644 ps, 100 ps      689 ps, 128 ps
ring_clk insertion, skew        502 ps, 77 ps       546 ps, 103 ps
==============================  ==================  ==================

The core_clk insertion misses the 600 ps budget by the partition's own tree: with 392 ps from the pin
to its latest flop the trunk would have to stay under about 208 ps, while the buffered 446 um from
the clock pin to the farthest partition pin take about 250 ps. The ring_clk and scan_clk trunks keep
their pins within 7 ps on the estimate but spread by about 45 ps on the global route (run T4).
