T1: the top through clock trees and global route, on the placed partition's abstract
=====================================================================================

The top was floorplanned and placed on the abstract of the placed partition, and then taken through
the clock tree and global route while the partition was being routed. The routed partition's LEF
later came out identical to that abstract (same size, pins and obstructions on M1 to M5), so the
floorplan, placement and routing stand for the routed partition. Its timing views differ: the
routed partition's core clock tree path is about 201 ps at SS, against 306 ps in the placed abstract
that the top's trees were balanced to.

Clock trees
-----------

The tree builder's first top tree left the partition pins 193 to 544 ps after the clock pin and the
top's flops at 193 to 607 ps, and hold repair then ran out of buffers::

    final |       0 |    3948 |            0 |    +0.2% | -155.902 | -50657.492 | u_gate_memory.address[1][29]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

The partition pins now come off the net while the top's trees are built, and each of core_clk,
ring_clk and scan_clk gets a balanced trunk in the channel (floorplan chapter, Clock trees). Delay
buffers in front of the early side then meet the partitions' and the top's mean arrivals at SS::

    balance core_clk: partitions 640.0 ps, top 516.2 ps
    ...
    balance core_clk: partitions 640.0 ps, top 643.2 ps
    balance ring_clk: partitions 522.1 ps, top 534.7 ps
    balance scan_clk: partitions 755.2 ps, top 756.4 ps

The worst hold misses were then the MAC inputs, about 180 ps at FF, because the partition captures
them behind its own port tree while the top's budget counts from the clock pin. With the platform's
delay cells freed for the top's hold repair, hold closed at the placement estimate (+6.0 ps) instead
of stopping at the buffer limit. The SRAMs first hung straight on tree nets one level above the
leaves, which slowed those leaves to 806 to 838 ps against a median of 642 ps. Each SRAM now has a
buffer of its own on that branch.

The trunk to the partition pins takes about 330 ps at SS on the estimate, and the partition's own tree
is added to it, so the core_clk insertion misses the 600 ps target on this run.

Global route
------------

Repair on global-route parasitics did not finish at the top: each repeater on the long nets started
an incremental global route (seen in a stack trace of ``RepairDesign::repairNet``). The top now buffers
its ports and repairs slew, setup and hold on placement parasitics with slew and capacitance margins
before it is routed. Global routing then finished with no overflow. On global-route parasitics the top
showed setup -11.3 ps, hold -20.3 ps and 595 pins over the slew limit, most of them the inputs of the
port buffers and of the raw reset synchronizers::

    u_core_reset.stage_first$_DFF_PN0_/SETN  320.00  660.63 -340.63 (VIOLATED)
    output16460/A                            320.00  589.57 -269.57 (VIOLATED)

Detailed route
--------------

Detailed routing started with 11,072 violations after its first iteration (40 minutes on 6 threads
with the partition's runs sharing the machine) and was stopped in its second iteration, so that the
partition's ECO and sign-off could finish in the session. The top has no routed database or GDS yet.
The next top run starts from the routed partition's views (``make gds-top``), so that the trunks are
balanced to the routed partition's latency, and the slew of the raw resets and port buffers needs
repair before routing.

T2: the top again on the routed partition's views
--------------------------------------------------

The top was floorplanned, placed, given its trees and globally routed again from the routed
partition's views, with the SRAM buffers, port buffers and margins above. The balancing then met the
partitions and the top well under the budget on the placement estimate::

    balance core_clk: partitions 519.4 ps, top 526.7 ps
    balance ring_clk: partitions 462.1 ps, top 462.6 ps
    balance scan_clk: partitions 731.7 ps, top 731.8 ps

==================================  ==============  ==============  ==============
figure                              placement       clock tree      global route
==================================  ==============  ==============  ==============
setup WNS, SS                       +8.2 ps         +4.5 ps         -37.1 ps
setup TNS                           0               0               -141.8 ps
hold WNS                            not run         +7.7 ps         -17.3 ps
hold buffers inserted               none            3,582           3,426 more
pins over the slew limit            not run         not run         620
==================================  ==============  ==============  ==============

Most slew misses are the inputs of the output-port buffers, which sit at the pins and are fed over long
nets that the global router routes on M2 and M3 with detours, where the placement estimate took the
platform's average wire. Detailed routing of T2 was not started in this session.
