R1: make signoff from a fresh clone
===================================

``make signoff`` rebuilds both levels from the committed files to their GDS and hand-off views, runs
each level's whole sign-off run with the release bars, and then the project's own checks. This
record is its run from a fresh clone with an empty build folder and an empty environment, on the
15-core, 47 GB build machine, with nothing else running except the CI run noted below.

Command, in a fresh clone under ``/var/cache`` (the clone's own ``build/``, empty at the start)::

    env -i PATH=$PATH HOME= make signoff NUM_CORES=14

The flow stages ran on 14 threads, the partition's sign-off run on 8 (``SIGNOFF_JOBS``) beside the
top's build, the top's on 10 (``SIGNOFF_TOP_JOBS``) alone, and the own checks four side by side
(``OWN_JOBS``, 3 threads each).

Changes made for the run
------------------------

- Commit ca33f42: the own checks became one make target per mode and corner, four side by side
  under ``make -k``, and their self-tests run beside the scan and four-state simulations. Run one after
  another, the own steps took about 2.5 hours after the top's sign-off run.
- Commit 152cdbc: each level's sign-off run in ``make signoff`` applies the release bars
  (``--release``). Sign-off refuses ``--release`` together with ``--record``, so the release run's
  record check compares the run's main figures with ``runs/signoff.csv`` and writes nothing.
- Commit 28c4895: ``PYTHON_EXE`` defaults to ``python3``. Under ``env -i`` the variable was unset, and
  the GDS step ran the flow's klayout-tech script without an interpreter.

First start, at commit 152cdbc (05:11:59 UTC)
---------------------------------------------

The clone was made at 152cdbc with an empty build folder. The partition's stages ran through to its
final database. The GDS step then failed with ``Permission denied`` (make error 127), because
``PYTHON_EXE`` was empty. This is the defect that commit 28c4895 fixes. ``build/signoff/steps.txt``
of this start::

    make signoff at commit 152cdbc, 2026-12-24 05:11:59 UTC
    gds-port           FAIL    8574 s

The partition's views step ran after that failure and wrote all three corners. Its stages, by the
times of their databases (UTC):

=======================  ==========  ==========================================================
stage                    ended       wall time
=======================  ==========  ==========================================================
synthesis                05:14:57    3 min
floorplan                05:16:30    1.5 min
placement                05:33:11    17 min
clock tree               05:45:43    12.5 min
global route             06:14:03    28 min
detailed route           07:28:48    75 min (1 h 11 min of routing; peak 29.3 GB, 0 violations)
ECO                      07:32:35    4 min (no clock-edge swaps; setup +22.78 ps, hold +3.36 ps
                                     on the flow's constraints, as in P11)
final database           07:34:26    2 min
views, SS, TT and FF     07:38:44    4.5 min, one session per corner
=======================  ==========  ==========================================================

Second start, at commit 28c4895 (07:38:57 UTC)
----------------------------------------------

The first start was stopped once its views had been written. The clone was moved to commit 28c4895
with ``git pull``, which changes only the Makefile's ``PYTHON_EXE`` default, and ``make signoff`` was
started again in the same build folder with the same command. Each stage's content stamp (its inputs'
checksums, ``flow/stamp.sh``) found the partition's stages up to date, so they were kept. The run
below is therefore one ``make signoff`` of commit 28c4895 on a build folder that the first start
filled from empty, not one uninterrupted run.

``build/signoff/steps.txt`` of the second start, as far as it was written::

    make signoff at commit 28c4895, 2026-12-24 07:38:57 UTC
    gds-port           pass      11 s
    views-port         pass       0 s
    latency-port       pass     155 s
    handoff-port       pass     204 s
    signoff-port       pass    1526 s
    gds-top            pass    3812 s
    views-top          pass     215 s
    handoff-top        pass     173 s

The top's stages, by the times of their databases (UTC): synthesis 07:45:43, floorplan 07:47:50,
placement 07:53:40, clock tree 07:59:31, global route 08:16:21, detailed route 08:35:51 (17.8 min of
routing, peak 17.6 GB, 0 violations), balance 08:38:11, ECO 08:42:36, port hold 08:46:38, final
database 08:47:57, GDS 08:48:38, views to 08:52:13. The top's sign-off run started at about 08:55
and had passed LVS after 949 s. The build machine was restarted at about 09:40, during the top's
sign-off run, and the build folder was lost with it. The top's verdict, the own checks and the scan
and four-state simulations of this run were not reached, so ``make signoff`` has not run whole.

Results
-------

The partition's whole run with the release bars said **SIGNOFF PASS sch_port**: 27 checks passed,
and the record check found its 17 figures within 2% of ``runs/signoff.csv``. Its figures equal S12's,
since the partition's stages reproduced P11 exactly on 14 threads.

=================================  ==================================================
figure (partition, R1)             value
=================================  ==================================================
setup, func, SS / TT / FF          +22.8 / +305.3 / +337.5 ps
hold, func, SS / TT / FF           +27.5 / +14.1 / +4.2 ps
setup, shift, SS / TT / FF         +1,024.9 / +1,307.6 / +1,445.5 ps
hold, shift, SS / TT / FF          +5.5 / +4.9 / +2.4 ps
line and branch coverage           96.43% / 95.55%
mutants, all / control             86.67% (26 of 30) / 80% (16 of 20)
static IR drop                     0.56%
wire length, cell area             394,115 um, 10,581.6 um2
clock skew, clock slew (TT)        30.8 ps, 37.6 ps
power                              15.31 mW
=================================  ==================================================

The partition's core_clk registers came 274.0 to 304.9 ps after its clock pin at SS (mean 290.4 ps),
port_clk 171.1 to 177.1 ps, ring_clk 165.5 to 170.1 ps and scan_clk 405.2 to 436.0 ps
(``make latency-port``). The top's build reproduced T13 after its port-hold stage: its ECO stage
swapped 43 clock edges (setup +18.57 ps, hold -3.18 ps before the port-hold stage), and the port-hold
stage gave the same two intake registers the next slower threshold (hold 2.20 to 5.90 ps and 2.39 to
6.45 ps, setup 16.75 ps).

CI
--

``.ci/run`` from a fresh clone of commit dc92a6a with an empty HOME passed in 1,472 s (24.5 min).
It ran beside the first start's partition synthesis, placement and clock tree.
