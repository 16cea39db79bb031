C3: the top placed on the floorplanned partition's abstract
===========================================================

In run C2's graph the top was floorplanned and placed on the abstract of the placed partition, so
the two placements ran in series: the partition's synthesis, floorplan and placement, its abstract,
then the top's floorplan and placement. On the step times below that chain takes about 2,710 s, and
the last CI run took 3,071 s.

The partition's outline, pins and supply straps are fixed when its floorplan is written. CI
therefore takes the abstract that the top is floorplanned and placed on from the partition's
floorplan database. ``make floorplan-abstract-port`` writes the LEF and the SS timing model, the one
corner that the top's floorplan and placement read, to ``build/sch_port/floorplan_abstract/``, and
the top is placed on it while the partition is placed. The placed partition's abstract is still
built in CI for the top's early run, and CI fails if its LEF differs from the one that the top was
placed on. Builds outside CI are unchanged: the top reads the routed partition's views, and the
placed partition's abstract comes out byte for byte as before.

The abstracts
-------------

The two LEFs are identical byte for byte: 92.664 x 184.68 um, 415 signal pins, the VDD and VSS
straps on M5 as pins, and obstructions over the whole outline on M1 to M5 and on the
threshold-voltage layers. The floorplan already occupies every layer that the placed cells use, so
the bloated obstructions do not change with placement.

The timing models cannot be the same, because the floorplan has no placed cells, no port buffers,
no net repair and no stitched chains. A first model written from the floorplan database as it is
was unusable. With no placement no clock tree can be built, so the model read the unbuffered clock
nets as up to 18.7 ns of insertion (core_clk and scan_clk) and scan_en as 11,281 fF. The top placed
on it ended at -12,233 ps on 1,049 endpoints, with 646 cells resized by the repair. The abstract
script now gives the floorplan database a rough placement of its own, which is not saved: the
initial placement only, the port buffers and net repair of the placement stage, and then the same
clock tree as for the placed abstract. The SS models then compare as follows.

=============================  =======================  ==============================================
item                           placed partition         floorplanned partition
=============================  =======================  ==============================================
pins and directions            417                      the same
timing arcs                    1,368                    1,176: no setup or hold arc on the 32 scan_in
                                                        pins and no clock-to-output arc on the 32
                                                        scan_out pins, since placement stitches the
                                                        chains
setup arcs (468)                                        50 ps larger at the median, -599 to +323 ps
hold arcs (468)                                         51 ps smaller at the median, -322 to +287 ps
clock-to-output arcs (232)                              93 ps earlier at the median, -216 to +228 ps
core_clk tree path             276 to 315 ps            235 to 285 ps
port_clk, ring_clk, scan_clk   162 to 180, 133 to 145,  258 to 276, 127 to 155, 307 to 367 ps
tree paths                     421 to 473 ps
input pin capacitance          median 0.84 fF, clock    median 0.54 fF, clock pins 5.3 to 31.1 fF
                               pins 2.0 to 24.6 fF
=============================  =======================  ==============================================

The top placed on either model is checked by the floorplan and scan check alone, which is geometric.
Both placements were run on one thread from the same top netlist.

======================================  =========================  =========================
top placement                           placed partition's         floorplanned partition's
                                        abstract                   abstract
======================================  =========================  =========================
worst setup slack after repair          -10.3 ps, one endpoint     -0.06 ps, one endpoint
                                        (ring node, inside the     (ring node, inside the
                                        top)                       top)
net repair                              180 buffers on 79 nets     184 buffers on 80 nets
timing repair                           3 buffers, 13 resized      1 buffer, 11 resized
cell area                               147,793 um2, 66%           147,793 um2, 66%
floorplan and scan check                every item passes          every item passes, with
                                                                   the same figures
wall time                               760 s                      767 s
======================================  =========================  =========================

The top's early run stays on the placed partition's abstract. On the floorplanned one it judges
less, because the partition's scan pins have no arcs: 17,319 timed endpoints against 18,087, 740
excepted endpoints against 1,252, two exceptions of the top's functional constraints that match no
path yet, and 256 scan pins without a driver.

Step times
----------

Every step was timed alone with ``/usr/bin/time -v`` on the 15-core machine while a 12-thread
detailed route ran beside it, with at most four threads of these runs at a time, so wall times
include some contention.

=========================================  =======  =========  =========  ========
step                                       threads  wall, s    CPU, s     CI share
=========================================  =======  =========  =========  ========
partition synthesis                        1        317        327        3
partition floorplan                        3        104        104        3
partition placement                        3        1,159      1,397      3
partition placement                        2        1,419      1,640
floorplanned partition's abstract, SS      1        167        167        1
top synthesis                              1        86         88         1
top floorplan                              1        251, 325   250, 322   1
top placement                              1        767        765        1
placed partition's abstract, 3 corners     1 each   93         273        1 each
check_placed                               1        26         26         1
scan shift                                 1        194        193        1
scan shift                                 2        173        238
scan shift self-test                       1        198        198        1
early run, partition                       1 job    387        393
early run, partition                       3 jobs   341        483        3
early run, top                             1 job    231        232
early run, top                             3 jobs   210        285        3
floorplan check                            1        7          7          1
floorplan check self-test                  1        20         20         1
partition lock to coverage                 2 jobs   206        356        5
top lock to coverage                       2 jobs   193        333        6
partition mutants                          3 jobs   2,115      6,005      5
top mutants                                4 jobs   1,845      6,355      6
=========================================  =======  =========  =========  ========

The partition's placement gives the same database on 2, 3 and 8 threads. Its global placement took
995 s on 3 threads, and about 990 s on 8 in the last build of the partition, so more threads gain
nothing and fewer cost time. The early runs spend most of their time in two audits that run one
after the other, so more jobs shorten them little. Run through ``make ci-place-top`` and
``make ci-abstract``, the top's floorplan and placement took 895 s together on one thread and gave
the same database, and the placed abstract took 96 s. Every step passed, and the floorplan check's
self-test caught 6 of 6 deliberate faults.

Expected duration
-----------------

The times below are the wall times above, taking for a run on more jobs its serial part plus its
remaining CPU time over the jobs. The serial parts come from the runs on two jobs or more: 170 s of
the partition's mutants and 342 s of the top's (mostly their first bench builds), and about 55 s of
each lock-to-coverage run. The mutant shares were set from these figures, 5 for the partition and 6
for the top, so that both end before the partition's placement.

==============================  ======================================================  =========
branch                          steps                                                   ends at
                                                                                        about, s
==============================  ======================================================  =========
partition placement chain       synthesis, floorplan, placement, early run              1,920
checks on the placed partition  scan shift and self-test, check_placed, the abstract    1,880
                                and the top's early run
top placement chain             floorplanned abstract, top floorplan and placement,     1,700
                                floorplan check and self-test
partition function              lock to coverage, then mutants, on 5 jobs               1,450
top function                    lock to coverage, then mutants, on 6 jobs               1,440
==============================  ======================================================  =========

=====================================  ==========  ==========
longest branch on these step times     C2 graph    C3 graph
=====================================  ==========  ==========
duration                               2,710 s     1,920 s
=====================================  ==========  ==========

The expected CI time on 15 cores is therefore about 32 minutes. The last run took 3,071 s against the
2,710 s that these steps give for C2's graph, and at the same ratio C3's graph would take about 36
minutes. The critical path is the partition's synthesis, floorplan, placement and early run, which
run one after the other on mostly one thread, so 20 minutes cannot be reached while CI runs them.

Whole run
---------

``.ci/run`` then ran once from a fresh clone of commit 7f87e01, with HOME set to an empty folder and
an empty build folder, and ended with ``make ci: every step passed`` in 2,287 s (38 min 7 s; 18,143 s
of user CPU time). The machine was not free: the partition's ECO, final, view and constraint stages
and a whole sign-off run on 10 jobs ran beside it, so the figure is an upper bound for a machine of
its own. The lock check judged nothing in the clone (no lock folder beside it), as in C2. The mutant
and lock-to-coverage runs were not timed one by one at their new shares. Both mutant runs passed (1,395 s on
5 jobs and 1,601 s on 6).
