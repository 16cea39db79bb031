Floorplan, clocking and budgets
===============================

The eight partitions stand in one row along the south edge of the die, all in R0, and the top's logic
and its twelve SRAMs fill a band along the north edge. Requests enter at the north edge above the
partition that they are most likely to reach, pass the lookup in the band, and drop into the partition
below. Each partition's MAC pins leave through the south edge beneath it.

Sizes
-----

The partition was sized from its first synthesis. With ``OGT_DEPTH`` at its lower bound of 16 the
partition maps to 67,881 cells and 8,910 um2 of cell area (run P2 in the run records), far above the
requirements' estimate of 26,000 cells. Most of the area is in the 64 heads (each with its length,
deadline, transmit time and wire bytes), the outstanding-grant table and the 32-bit and 48-bit time
arithmetic of the window check, the projections and the gate engine. The planned size is corrected to
the measured count. Nothing was padded or removed to reach it.

==========================  ======================================================================
item                        value and derivation
==========================  ======================================================================
partition cell area         8,910 um2 synthesized, about 10,000 um2 with every flop at the size of
                            its scan flop
partition core              91.6 x 183.6 um: 58% utilization at a width to height ratio of 1:2,
                            width a multiple of 0.432 um and height of 0.54 um
partition die               92.7 x 184.7 um, with two rows and ten sites of margin for pins
partition pitch at the top  103.68 um, a multiple of 1.728 um, so that every copy lands on the
                            same tracks, which leaves channels of 11.02 um (at most 12)
port rows                   eight rows (2.16 um) on the core's south edge at 4.32 um, the full
                            core width, for the south ports' buffers and delay cells
partition row               8.64 um, 16 rows (4.32 um, the least common multiple of the row
                            height and the M3 to M7 track pitches) above the core's edge
north band                  from 204.4 um to the north edge, SRAMs (42 um tall) along its south
                            side with their pin edges facing the band's logic
die                         835.7 x 278.6 um, 3.0:1, 232,861 um2 (the specification's goal is at
                            most 240,000 um2)
==========================  ======================================================================

The eight rows above the port rows are removed, because the tap stage cuts rows within its 2 um macro
halo and would leave stubs of 7 um under the channels. Channels hold no standard cells, because the
tap rule fails in rows that narrow, and the rows beside the partitions are removed. Top nets cross
the partitions only on M6 and M7.

On the placed top of run T4 the port rows hold 1,768 um2 of sites, of which the port buffers and taps
take 5%, and the band's rows hold 51,778 um2 with 4,991 um2 of cells (10%) besides the 5,809 um2 of
SRAMs, so the band lost 4.3 um of height to the port rows with ample room left.

Pins
----

=========  ======================================================================  =====
edge       partition pins                                                          count
=========  ======================================================================  =====
north      ``req_*``, ``gnt_event``, ``gcl_*``, ``time_*``, core, ring and scan    197
           clocks, core and ring resets, ``test_mode``, ``scan_en``
south      ``mac_*``, ``port_clk``, ``port_rst_n``, ``scan_in``, ``scan_out``      108
west       ``ring_in_*``                                                           55
east       ``ring_out_*``                                                          55
=========  ======================================================================  =====

At the top, request lane N and grant lane N sit on the north edge above partition N, with the core,
ring and scan clocks, the core and ring resets and the test pins at the centre. The MAC pins, port
clock, port reset and scan pins of port N sit on the south edge below partition N. The time bus and
the ring use the west edge.

Every top port except the clocks has a buffer of its own (``BUFx4``), which the placement stage puts
beside its pin. The buffers of the 856 switching south ports stand in the port rows under their
partition, between the pin and the partition pin 8.6 um above it, and the delay cells that hold repair
adds on those nets are legalized into the same rows (run T4). Each ``port_clk[N]`` has no cell at the
top: it runs from its south pin straight to the ``port_clk`` pin of partition N, whose clock mux
stands beside that pin. The clock pins at the north centre drive the top's clock muxes and the trunk
heads beside them (Clock trees, below). Before run T4 the top had no row below the partitions, and its
south nets carried no top cell (runs T2 and T3).

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers.

=================================  ===============  =====================================================
interface                          budget           derivation
=================================  ===============  =====================================================
north, top pins                    812 ps in, out   given; 438 ps of the 1,250 ps remain for clock to
                                                    output, the input buffer and setup, so request and
                                                    grant registers sit at the pins
north, minimum input delay         30 ps            given; holds at FF only with a delay cell on each
                                                    request bit
partition, core_clk pins           750 ps in, out   60% of the period for the top's side of a crossing
                                                    that is one wire between two registers
partition, MAC pins                4,840 ps         2,500 ps at the top pins plus 60% of the 3,900 ps
                                                    that remain in the 6.4 ns period
partition, ring pins               7,800 ps         4,500 ps at the top pins plus 60% of the remaining
                                                    5,500 ps
shift mode, partition pins         6,000 ps core,   the scan clock period of 10 ns less the tester's
                                   7,800 ps others  4,500 ps at the top's scan pins and the top's wiring
=================================  ===============  =====================================================

Asynchronous crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(1,250 ps) with no hold check, since every crossing goes through a synchronizer, a Gray-coded FIFO
pointer or a held handshake.

Clock trees
-----------

Insertion is counted from the top pin to the clock pin of a flop or SRAM at SS, flat across the
hierarchy. The requirements bound it at 600 ps for core_clk, port_clk and ring_clk. Skew is at most
100 ps for core_clk across the hierarchy and within every other domain.

=============  =================  ==========================================================
clock          insertion budget   structure
=============  =================  ==========================================================
core_clk       600 ps             inside the partition, the tree builder's tree below the clock
                                  mux; at the top, a trunk to the eight partition pins and the
                                  tree builder's tree below the top's own clock mux
port_clk[N]    600 ps             straight from the south pin to partition N
ring_clk       600 ps             built like core_clk
scan_clk       not bounded        the same trunks and muxes as core_clk and ring_clk
=============  =================  ==========================================================

In the partition each clock's test mux (an SLVT ``AO21x2``), and the gate that joins scan_clk with
test_mode, stands beside its clock pin: core_clk, ring_clk and scan_clk on the north edge, port_clk on
the south edge. Each drives a ``BUFx24`` beside it, which drives a second ``BUFx24`` at the centre of
the tree's sinks, and the tree builder builds the tree from there with SLVT buffers (``BUFx4`` to
``BUFx16f``), leaves of at most 10 registers within 25 um, and clock wires estimated on M5. These
cells are fixed before the tree is built, since the tree builder otherwise moves the muxes back to the
middle of their sinks. The 88 clock gates are SLVT ``ICGx5`` in place of the RTL's ``ICGx1``, so that
the builder needs fewer delay buffers to bring the ungated registers level with the gated subtrees
(24 where ``ICGx1`` took 41, record P11). The tree builder delays the scan legs of the ring and port
muxes, so that in shift every domain's flops meet the core tree's latency. The partition's clock pin
then drives one short wire, and its views, written with an ideal clock pin, carry the latency as the
top sees it. Clock nets are routed on M4 and M5 in the partition and on M4 to M7 at the top.

At the top the tree builder leaves the partition pins unbalanced, because each partition pin carries
the partition's internal latency (its view's clock tree path) and the builder does not balance it
against the tree below the top's clock mux. The partition clock pins therefore come off the net while
the top's trees are built, and each of core_clk, ring_clk and scan_clk gets a trunk of its own. The
top's clock muxes, and the gate that joins scan_clk with test_mode, are placed beside the clock pins
at the north centre. Every clock cell of the top is SLVT, as in the partition: the test muxes
(``AO21x2``), the tree builder's buffers (``BUFx4`` to ``BUFx16f``, clusters of at most 12 registers
within 30 um), the trunks, the delay buffers and the SRAM branch buffers. With LVT buffers and an RVT
mux the top's registers came 2.1 times earlier at FF than at SS and the partitions' 1.4 times, so the
two, balanced at SS, were 141 ps apart at FF (run T11). A leaf whose registers still spread over more
than 60 um is split in two, the second half on a leaf buffer of its own on the same parent net.

=============================  ===========================================================
trunk level                    placement and cell
=============================  ===========================================================
head                           beside the clock pin and the top's clock mux, ``BUFx12``
root                           two ``BUFx16f`` side by side on the band's lowest row at the
                               middle of the eight pins, one for each half
quarter points (207 um)        ``BUFx16f``
eighth points (104 um)         ``BUFx12f``, which drives the two partition pins of its pair
=============================  ===========================================================

Every level has equal wires, and clock wires are estimated on M6 in the clock-tree stage and in the
repair before global routing. Those estimates put the trunks early and the top's tree of short nets
late against extraction (run T12: the partition pins 21 to 34 ps early, the top's registers 18 to
27 ps late at SS), so both stages derate the trunks' and the top trees' cells and wires by the
extracted-to-estimated ratios of T12 (``flow/sch_top/clock_correction.tcl``: trunks 1.12 to 1.22,
trees 0.91 to 0.95). After the trees are built, SLVT ``BUFx4`` delay buffers (about 21 ps each at SS
and 13 ps at FF) go in front of the early side, the top's clock mux or the trunk's head, until the
mean arrival at the partitions' flops (pin arrival plus the partition's mean register latency measured
on its routed database, ``sch_port_ss.latency`` and ``sch_port_ff.latency``) and the mean arrival at
the top's flops agree within 10 ps, or within half a step, on the average of SS and FF. The trunks'
wires keep their delay at FF where the cells speed up, so the top ends between the two corners: on
T13 the partitions' registers came 10.7 ps before the top's at SS once routed. A tree buffer whose
loads sit together more than 50 um from it moves among them.

On the routed top, three scripted stages change only thresholds, so that no wire moves: the balance
stage swaps trunk and balance buffers until the partitions' registers and the top's agree on the
extraction; the ECO stage swaps cells of each hold path under 4 ps, or the leaf clock buffer of its
launching flop; and the port-hold stage gives the capturing register of a hold path that starts at a
top input port its next slower threshold, whose hold time is shorter (run record T13 port hold: two
intake registers behind the ``req_data`` repeaters, -1.0 ps at FF in shift before it). The balance
stage leaves a setup miss of down to -15 ps to the ECO stage, which repairs data paths. A fourth
stage, scan-hold, reads the shift mode at SS, TT and FF together, as sign-off does, and gives the
buffers that drive a partition's scan_clk pin their next faster threshold, nearest first, while
that partition's inputs from top ports are under 4 ps of hold. Loaded together, the corners set
the shift budgets from another reference register than any one corner alone (run record R4: four
trunk swaps, shift hold at FF from -4.8 to +4.2 ps).

The SRAM clock pins are taken off the net while the tree is built. Each then hangs on the tree buffer
nearest to it whose output comes 45 to 80 ps before the mean arrival at the top's core flops at SS,
through a ``BUFx12`` of its own beside its clock pin, so that the SRAM's clock comes before the flops
that write it, the branch stays within the 100 ps skew budget that the registers leave, and the
leaves' input slew stays as the builder made it. The 50 ps hold time at the SRAM inputs that the lead
does not cover is met by hold repair.

As built, at SS (the partition's latency measured on its routed database by ``make latency-port``,
run R3; flat across the hierarchy on the routed top by the own check clock_report, run R4 after its
scan-hold stage, on sign-off run S18's layout netlists and parasitics):

=========================  ===========================  =============================================
clock                      partition, pin to registers  flat, top pin to registers and SRAMs
=========================  ===========================  =============================================
core_clk                   278.6 to 318.2 ps            578.3 to 648.7 ps, skew 70.4 ps with the SRAMs'
                                                        early branch counted
ring_clk                   168.8 to 175.0 ps            446.3 to 507.7 ps, skew 61.4 ps
port_clk[N]                177.3 to 196.3 ps            203.2 to 223.5 ps, skew 19.4 ps
scan_clk (shift)           426.5 to 466.1 ps            740.3 to 828.5 ps, skew 88.2 ps
=========================  ===========================  =============================================

Every skew meets its 100 ps limit, and ring_clk and port_clk meet the 600 ps insertion limit.
core_clk's insertion misses it by 48.7 ps at the top's ``u_gate_memory.address[0][16]``
(``signoff/pending``, item insertion_core_clk). The partition's own tree takes about half of the
budget and the trunk to the partition pins about 231 ps at SS (record T13). The top's registers,
behind the balance buffers ahead of its clock mux and the eleven levels of its tree, are balanced to
the partitions' registers, so the latest of the top's leaves sets the insertion. The closure's earlier trees, from the partition's mid-block clock mux (run T3: 741 ps flat) to
the trunk balanced on the views alone (run T9: 756 ps), and the decisions that led here, are in the
run records T3, T4, T9 to T13 and P7 to P11.

The MAC inputs (``mac_status_*``) are captured inside the partition behind its port tree, while the top's
budget for them counts from the ``port_clk[N]`` pin, since the top has no register on that clock. Hold
on those inputs therefore needs about the partition's port-tree latency of delay, which the partition
supplies behind its own pins from run P6 on, so the top puts no delay cell on them (run T4). The
partition's chain inputs are timed against its mean scan flop from run P7 on. With the top's scan
flops balanced to the partitions', OCV over the scan_clk insertion that the two sides do not share
still leaves hold to repair on the 256 chain inputs, which the top's hold repair does with delay
cells (run T4: about 45 ps at SS, 511 delay cells at global route).

Power
-----

The partition grid has M1 and M2 rails, M5 straps at a 5.4 um pitch, and its M5 straps are its supply
pins. The top adds M5 straps in the band and M6 and M7 straps over the die, joins each partition's M5
pins from M6 and the SRAMs' M4 pins from M5, and is fed at the M7 straps. The static drop limit of 3%
per rail is shared as 2% at the top and 1% inside the partition, since the drops add. Planning power
for the memories is 3 mW for each 256 x 34 SRAM and 5 mW for each 256 x 64 SRAM, 44 mW in all.

Scan
----

Chains stay within one clock tree of one level and hold at most 400 flip-flops. The first placed
partition has 9,795 core, 372 port and 167 ring flops, which need at least 27 chains, so each
partition has 32 chains (29 core, 2 port, 1 ring, the longest 338 flops). The top has about 5,900
flops and 18 chains. The reset synchronizers stay out of the chains.
