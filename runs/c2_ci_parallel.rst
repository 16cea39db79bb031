C2: CI in parallel branches
===========================

The last CI run from an empty build folder took 4,711 s, because every step waited for the one
before it, although most steps read only the sources or one placed database. ``make ci`` is now a
graph of real prerequisites in ``mk/checks.mk``, and ``.ci/run`` starts it as
``make -k -j 12 --output-sync=target ci``. No step was dropped or made optional, and the flow's
stamps are unchanged.

=====================  ================================================================  ==========
branch                 steps, in order                                                   threads
=====================  ================================================================  ==========
placement chain        partition synthesis, floorplan and placement; its abstract, the   3
                       three corners side by side; top floorplan and placement; the
                       floorplan and scan check beside its self-test
partition function     lock, design, bench and coverage, then mutants                    3
top function           lock, design, bench and coverage, then mutants                    5
single-thread steps    top synthesis; four-state simulation, then its self-test;         1 each, at
                       check_placed, scan shift and the early run on the placed          most 4 at
                       partition; early run of the top on the abstract                   a time
=====================  ================================================================  ==========

The shares add up to 15 at every moment. Each step's exit status reaches make, and ``-k`` lets the
other branches finish, so one run lists every failing step and make still exits with 2. This was
tried with a broken ``iverilog`` first on the path: ``ci-xcheck`` failed, ``ci-check-placed`` ran to
its end, and make exited with 2. The floorplan check now names both databases, so a missing top
placement fails it (``FAIL sch_top/database ... does not exist``) instead of falling back to the
floorplan. Two changes keep the flow safe under a parallel make: the synthesis recipe runs the flow
scripts' make with ``-j1``, since its two goals have no prerequisite between them, and the abstract's
three corners are three targets (one OpenROAD process each, as before), which run side by side.

Durations
---------

The steps were timed in a build folder of their own, from empty, on four or five cores that other
jobs also used, so wall times run up to three times the CPU times. For a step that runs on one thread
the CPU time is the expected duration on the CI machine, and for a mutant run it is the CPU time over
the jobs, plus the two minutes (partition) and five (top) that set-up and bench build took in the
mutant runs of December 20. The partition's placement CPU time was not recorded. Run P7
placed the same netlist on 8 threads in 1,012 s, and the trial's global placement database is
identical to P7's, so 1,100 s is taken for 3 threads.

===================================  =======  ========  =======  =====  ==========
step                                 trial    trial     trial    CI     expected
                                     threads  wall, s   CPU, s   share  on CI, s
===================================  =======  ========  =======  =====  ==========
partition synthesis                  1        205       199      3      205
partition floorplan                  4        90        n/a      3      90
partition placement                  4        1,529     n/a      3      1,100
abstract, three corners at once      1 each   211       72 each  3      75
top synthesis                        1        198       58       1      60
top floorplan                        3        427       219      3      220
top placement                        3        780       638      3      640
floorplan check                      1        5         3        1      5
floorplan check self-test            1        11        8        1      11
check_placed                         1        87        18       1      30
scan shift and its self-test         1        569       315      1      315
early run, partition                 1        658       286      1      290
early run, top                       1        297       147      1      150
four-state simulation, self-test     1        173       43       1      45
partition lock to coverage           4        197       254      3      120
top lock to coverage                 1        311       n/a      5      100
partition mutants                    4        3,006     4,758    3      1,710
top mutants                          2        5,966     6,492    5      1,600
===================================  =======  ========  =======  =====  ==========

Every step passed. The partition's mutant bar is open as ``signoff/pending`` lists it (25 of 30
caught in the all draw), the top's mutants pass, and the floorplan check's self-test caught 4 of 4
deliberate faults.

Critical path
-------------

The placement chain sets the time: 205 s synthesis, 90 s floorplan, 1,100 s placement, 75 s abstract,
220 s top floorplan, 640 s top placement and 11 s for the checks, 2,341 s in all. Its steps run on one
thread for most of their time (the top's placement used 638 s of CPU in 780 s on three threads), so
more threads would not shorten it. The partition's branch ends at about 1,830 s, the top's at about
1,700 s, and the steps on the placed partition at about 1,710 s.

The expected CI time on 15 cores is therefore about 39 minutes, against 79 before, within the 40 that
were set and short of the 20 that the requirements aim at. The two placements in series take about
29 minutes of it, since the top is floorplanned on the abstract of the placed partition. An abstract
of the floorplanned partition, whose outline and pins are already fixed, would take the partition's
placement off the top's path and leave the mutant runs (about 30 minutes) as the longest branch, but
it would change what the top is placed against, which is a decision for the flow and is not made here.

A full ``.ci/run`` from a fresh clone was not run, because no free cores were available for it, so
the 39 minutes are an estimate from the steps above. In a clone with no lock folder beside it,
``lock`` judges nothing (N/A) and the run goes on.
