R2: both levels rebuilt on the repaired RTL
===========================================

Commit 12d3b3e repairs five faults of the partition's RTL (status reads under rejects, grants after a
time step, ``GRANT_LEAD_NS`` writes, the shaper's refill and the drain wait after a step). Every
layout since P5 was built from the RTL of commit 56e7283, so both levels are rebuilt and signed off
again. The figures move with the new netlist, so the sign-off runs write the record instead of
comparing with it::

    env -i PATH=$PATH HOME= make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It started at 10:06:53 UTC on Dec 24 in the project's own checkout, with an empty build folder, while
the directed tests of the repairs and the document changes were written beside it on three cores.

Function
--------

The testbench at commit 2782a85 adds one directed phase for each repair to an existing run (the
bench allows twelve runs). Each phase fails on the RTL before the repair, also with that repair
alone reverted, and passes on 12d3b3e. Sign-off runs ``--only lock,design,bench,coverage`` and
``--only mutants`` at both levels, with three jobs:

=============================  ==========================  ==========================
figure                         partition                   top
=============================  ==========================  ==========================
bench                          18 of 18 items passed       25 of 25 items passed
request to grant, line rate    11 cycles, 99.41%           11 cycles, 99.41%
line / branch coverage         97.50% / 96.15%             97.61% / 96.04%
mutants, all / control         26 of 30 / 17 of 20         27 of 30 / 16 of 20
=============================  ==========================  ==========================

The twelve runs take about 41 s on the loaded machine, and sign-off notes that over 40 s slows its
gate-level simulation and mutants. The shaper phase's class 6 waited at most 11, 13 and 17 cycles
for its next head through the top in its three lane loads, within the 64 that the shaper assumes
(measured with a probe in a scratch copy, not committed). The forward-step check of the timestep
phase caught the old fault in about 40% of its steps, so it rests on its three steps and on the
step-back check, which caught it at the first step in every run on the old RTL.

Partition
---------

=================  ==========  ==============================================================
stage              ended       figures
=================  ==========  ==============================================================
synthesis          10:09       67,174 cells
placement          10:23       setup -3.99 ps, TNS -14.1 ps (estimate before the tree)
clock tree         10:39       setup +22.88 ps, hold +4.52 ps
global route       11:17       setup +15.53 ps, hold +3.93 ps, no overflow
detailed route     not ended   63 violations after iteration 6, at 15:20 still in iteration 7
=================  ==========  ==============================================================

The detailed route's violations by iteration, against P11's::

    iteration    0       1      2      3    4    5   6
    R2           20,164  3,615  2,375  292  143  76  63
    P11          19,896  3,143  2,250  187  33   11  11

From iteration 5 on the router worked on one worker at a time (CPU time equal to elapsed time),
36 min for iteration 6 alone, against 1 h 25 min for P11's whole route, and iteration 7 had run
1 h 25 min on one worker when these files were committed. The run was left going, and the build
folder is not part of the repository. The router writes its violation report only at its end, so
the place of the last violations is not known. Next: read ``route_drc.rpt`` and the global route's
congestion around it once the route ends, before any change to the partition's flow.

Not reached
-----------

When these files were committed the run had not reached the partition's ECO stage, its views, its
sign-off run, the top's build and sign-off run, the own checks or the routed scan shift. No layout
figure of the repaired RTL exists yet, and ``runs/signoff.csv`` still holds the figures of S12 and
S16 on the earlier RTL.
