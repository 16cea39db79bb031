T3: the top routed on the routed partition's views, and its first whole sign-off run (S2)
=========================================================================================

The top was taken again from its placement (run T2, on the views of the routed partition of run P5)
through clock trees, global route, detailed route, the final database and the GDS, and then had its
first whole sign-off run, S2 (``signoff run signoff/sch_top.toml -j 12 --record``). Flow commit:
850e561 and the commit that adds this record; RTL as frozen at 56e7283.

South nets
----------

In T2, 540 of the 620 pins over the slew limit at global route sat on the south nets. The top's MAC,
port clock, port reset and the partitions' scan ports run straight to the partition pins 4.3 um
above them, and the top has no row below the partitions. ``buffer_ports`` and the hold repair still
gave these nets a port buffer or delay cells, which the legalizer then put in the band 200 um to the
north, so that each net ran up and back through a single buffer::

    u_port_3/mac_hold output (sch_port) (363, 4)
    output15462/A input (BUFx4_ASAP7_75t_R) (361, 206)      wire 34.5 fF, slew 548 ps

T3 keeps the 864 nets that join a port to one partition pin free of top cells
(``flow/south_nets.tcl``, sourced by the clock-tree and global-route stages of the top). The two raw
reset synchronizers also shared one tie cell 230 um apart (658 ps of slew at their set pins), and the
first ``repair_tie_fanout`` call did nothing silently, because it was given the pin's short name; each
tied pin now gets a tie cell beside it (``Inserted 6 tie TIEHIx1``, ``56 tie TIELOx1``). Slew is
repaired again after hold repair, since the delay cells drive wires of their own.

==================================  ==============  ==============  ==============
figure (SS unless named)            T2 global       T3 global       T3 sign-off
                                    route           route           (S2, extracted)
==================================  ==============  ==============  ==============
setup WNS                           -37.1 ps        -48.7 ps        -19.2 ps
setup endpoints missing             not counted     not counted     4 of 14,522
hold WNS, func                      -17.3 ps        -121.6 ps       -121.4 ps SS,
                                                                    -82.3 TT,
                                                                    -64.3 FF
hold endpoints missing, func        not counted     not counted     328 (MAC inputs)
hold WNS, shift                     not run         not run         -172.8 ps SS
pins over the slew limit            620             71              71 SS, 23 TT,
                                                                    2 FF
hold buffers, share of cell area    11.6%           11.3%           see cell mix
==================================  ==============  ==============  ==============

The hold misses are now all at partition pins that the top cannot reach with a cell: the MAC inputs
(the partition's view asks for 82.5 ps of hold at FF and 150 ps at SS behind its port_clk pin, and
the top's budget counts from the port_clk pin, since the top has no port_clk register) and the
partitions' chain inputs (316.8 ps of hold in the SS view against the top's scan_clk mean arrival)::

    mac_status_valid[2] -> u_port_2/mac_status_valid   FF  library hold time 82.52  slack -62.96
    scan_in[87] -> u_port_2/scan_in[23]                SS  library hold time 316.76 slack -122.31

In T2 the same inputs had delay cells in the band, 200 um away, which is where most of its slew misses
came from.

Detailed route
--------------

Detailed routing on 12 threads took 82 minutes, with a peak of 17.5 GB. The router's violations
fell from 10,467 after the first iteration to 80 after the fifth and stayed at 80 through the 64th::

    [INFO DRT-0199]   Number of violations = 10467.
    [INFO DRT-0199]   Number of violations = 1466.
    [INFO DRT-0199]   Number of violations = 969.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 80.

All 80 are M5 spacing between a top net and a partition's VDD or VSS strap, where the top reaches a
partition pin that sits 12 nm beside the strap (``port_gcl_rdata[23]``, ``port_gcl_rdata[24]``,
``port_req_length[17]``, ``port_time[187]`` and so on, ten in each copy). These are the same pins that
give the partition's four M5.S.1 markers (run S1); they move only with the partition's pins, which
run P6 keeps 0.1 um clear of every strap.

GDS and picture
---------------

``make gds-top`` wrote the final database, DEF, netlist, SPEF and the GDS with the routed partition's
GDS in its eight copies. ``doc/images/sch_top_routed.png`` is the routed top with the routed partition
drawn into its outlines (``make picture``).

Sign-off run S2
---------------

The first whole run of the top (both modes, SS, TT and FF, patience 3) took 59 minutes on 12 cores, of
which the DRC deck took most (471 windows). ``SIGNOFF FAIL sch_top``, with 23 checks passed::

    PASS  lock, size, placement, structure, design, equiv, grid, bench, parasitics, corners, coverage,
          macros, gatesim (24 of 24), power (183.6 mW), rtl, exceptions, clocks, sdc, constrained,
          ir, lvs, mutants, goals
    FAIL  crossings    unlisted/func: u_ring_node.core_up (core_clk) to u_ring_node.u_core_up_sync (ring_clk)
                       reset/core_rst_n: core_rst_n reaches u_port_0.core_rst_n, which is no flip-flop ...
                       other/core_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  routing      rules/Metal_Spacing/M5: 80
    FAIL  drc          rule/M5.S.1: 8
    FAIL  slack        setup/func/SS -19.2 ps (4 of 14,522 endpoints); hold/func SS -121.4, TT -82.3,
                       FF -64.3 ps (328 MAC inputs); hold/shift SS -172.8, TT -130.4, FF -103.8 ps
    FAIL  electrical   slew 71 pins at SS, 23 at TT, 2 at FF; port_buffers: 856 ports
    FAIL  levels       build/signoff/sch_port/report.json says FAIL

The crossings configuration was wrong, not the design: the partitions' reset pins are no flip-flops
at the top, the shift-mode entry for the resets matched nothing (the resets are constants there), and
the core's reset state into the ring node's synchronizer had no entry. With an entry of scheme other
for the reset pins of the partitions (checked by the partition's own run), the top's resets under
scheme reset, the core_up level under scheme reset, and the shift entry removed,
``signoff run signoff/sch_top.toml --only crossings`` on the same layout passes (10 of 10 items).

The routing and DRC items are the partition's pins beside its straps (above). The slack and port-buffer
items are the south nets: nothing at the top can delay or buffer them, and the partition does not yet
hold its MAC and chain inputs for its own tree. The remaining slew misses are top repeaters that partition
outputs without port buffers drive (``ring_out_*`` of partition 7 into the band, 108 um), and the ring
trunk's input at TT and FF (``ring_clk_trunk_1_201/A``, 346 ps at FF).

The setup miss is on request inputs into the intake registers (``req_data[383]`` to
``u_intake.input_arrival[1][71]``), four endpoints, 64.6 ps in all.

Own checks on the routed top
----------------------------

``make own-checks`` (3 threads) read both levels' final netlists and SPEF from runs S1 and S2, the top
flat with each copy's parasitics by ``read_spef -path``; each session took 5 to 8 minutes to load
579,017 instances. Every check ran and failed on this layout:

==================  ==========================================================================
check               result
==================  ==========================================================================
flat_timing         func: setup -168.1 ps at SS (306 endpoints, request inputs into the intake),
                    -36.8 at TT, +22.4 at FF; hold -44.2 ps at SS, -57.7 at TT, -65.4 at FF
                    (grant outputs; inside the partitions -13.0 ps at FF and -5.1 at TT, as in
                    S1; port_clk into the partitions +12.0 ps at SS). shift: hold -103.9 ps at
                    SS, -82.8 at TT, -83.0 at FF, from the top into the partitions
clock_report        core_clk 493.1 to 740.5 ps at SS (limit 600), skew 247.4 ps (limit 100);
                    each partition 49.5 ps within itself, the top 119.0 ps; ring_clk 465.2 to
                    690.4 ps, skew 225.2 ps; port_clk 214.5 to 222.4 ps; scan_clk (shift) up to
                    994.1 ps, skew 295.1 ps
cell_mix            partition 67,554 cells, SLVT 10.68%, hold buffers 0.94%; top 38,565 cells,
                    SLVT 6.18%, hold buffers 6,096 cells, 11.34% of cell area (limit under 8%)
hold_report         TT, flat: partition endpoints -12.6 ps in func (ring data from the top),
                    -81.3 ps in shift (MAC inputs); top endpoints -57.7 ps in func and -82.8
                    ps in shift (grant outputs); hold buffers 0.94% and 11.34% of cell area
==================  ==========================================================================

The clock report shows why flat timing differs from S2: the partitions' flops come about 150 ps
after the top's (core_clk: top 493 to 612 ps, partitions 642 to 741 ps), so flat port budgets, which
count from the mean arrival over all registers, move against the top's intake and grant registers.
Three measurements at SS on the same layouts place the gap inside the partition's clock entry:

============================================================  ==============
measurement                                                   core_clk
============================================================  ==============
partition alone, ideal clock pin (as its views are written)    mean 206.4 ps
partition view's clock-tree path, midpoint                    about 201 ps
top with the views (S2 parasitics): partition pins            315 to 362 ps
top with the views: the top's registers                       mean 490.4 ps
flat: the partitions' flops                                   642 to 741 ps
============================================================  ==============

Flat, the partitions' flops come 320 to 380 ps after their pins, against 206 ps with an ideal pin.
Each partition clock pin drives one wire of about 90 um (core_clk; about 130 um for scan_clk) to the
clock mux, an ``AO21x1``, near the middle of the partition (``_122608_`` at 41.3, 94.5 um), and the
views, written with an ideal clock pin, see neither that wire's slew from a real driver nor its effect
on the mux. The partition's own run S1 gives 466 ps from the pin with the SDC's ``BUFx2`` driver. The
next partition run places the clock muxes beside the clock pins and drives the roots from them, and the
next top run balances against the latency measured flat. The partition's tree and the top's trunk
(about 330 ps at SS on the placement estimate, against 250) both miss the plan's insertion split.

``make scan-sim-top`` on the routed top and routed partition: ``SCAN SIM PASS sch_top: 274 chains of
167 to 350 flops shift exactly their length (14.2 min)``. Its self-test was stopped during its
Verilator build to keep memory for the partition's detailed route; it was last seen to fail on a broken
chain on the placed top (run T1).
