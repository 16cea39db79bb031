P3: both levels placed after the path work
===========================================

The partition was synthesized and placed with the restructured window check, projection, shaper and
head write, and the top was placed on the abstract of that partition.

=============================  ==================  ==================  ==================
figure                         sch_port P2         sch_port P3         sch_top P3
=============================  ==================  ==================  ==================
synthesized cells              67,881              67,019              29,465 (with 20
                                                                       macros)
synthesized cell area          8,910 um2           8,869 um2           9,620 um2 (with
                                                                       the SRAMs)
placed WNS, slow corner        -25.9 ps            -6.7 ps             +13.2 ps
placed TNS                     -17,172 ps          -41 ps              0
utilization                    59%                 58%                 66% (partitions
                                                                       as macros)
SLVT share of cells            not measured        10.3%               6.9%
=============================  ==================  ==================  ==================

Both levels are within the trial netlist's bound of -62 ps. The partition's remaining misses are five
endpoints on the credit charge multiply and the look-ahead reader's 48-bit subtractions, which the
path work left as they were. The top's worst paths run through the ring node's read data and the
crossbar, with ideal clocks.

The top reports two slew violations, on the set pins of the ring reset synchronizer::

    u_ring_reset.stage_second$_DFF_PN0_/SETN  320.00  411.21  -91.21 (VIOLATED)

The raw ``ring_rst_n`` runs from the west pins to the synchronizer at the centre of the band without a
buffer, because the flow leaves the raw resets to sign-off. This is left for the clock-tree stage.

The floorplan check then failed on one chain of the partition::

    FAIL sch_port/chains  32 chains, longest 350 flops, 0 scan flops in no chain
         scan_in[15]: ends on the synchronizer stage u_status_fifo.g_write_sync\[1\].u_sync.stage_first

The stitch moved only the last flop when a chain ended on a first stage, and two write-pointer
synchronizers stood at the end of chain 15. The stitch now moves the last flop that is not a first
stage to the end. Hold, clock trees and routing were not run.
