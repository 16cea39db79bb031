R3: the partition placed at 0.60, routed clean on the repaired RTL
=================================================================

R2's detailed route of the partition (RTL of commit 12d3b3e) had not converged after 4 h: 63
violations after iteration 6, then more than 1 h 25 min in iteration 7 on one worker. R3 finds the
cause, changes the partition's placement density, and rebuilds the partition from its global
placement. Commit 45c140b holds the change.

Cause
-----

The route was run again from R2's ``5_1_grt.odb`` at 14 threads, with a violation report after each
iteration (``-drc_report_iter_step 1``, now in ``flow/route_detail.tcl``). It repeated R2 exactly,
20,164 violations after iteration 0 and 3,615 after iteration 1 at 14 threads as at 12, so the
router's result does not depend on the thread count and a second try of the same database was no
remedy. It was stopped in iteration 2. Its iteration-1 report puts 1,146 of the 3,615 violations
in the north band, y 160 to 180 um, 270 of them in one 10 um square at x 50 um.

Cell area per 5 um band of rows on R2's ``5_1_grt.odb`` (a scratch odb script, not committed),
with the hold buffers' share::

    rows (um)     0-5    5-10   10-15  15-20   ...  145-150  150-155  165-170  175-180
    cells         29.9%  33.4%  42.1%  47.3%   ...  77.6%    75.2%    83.7%    82.9%
    hold buffers  6.8%   4.5%   5.4%   4.3%    ...  10.5%    11.3%    11.6%    15.1%

The middle rows are at 55 to 69%. The global placer, at a target density of 0.68 on a core sized for
58%, packed the cells by the north pins (requests, grants, gate-list port, switch time) to its
target and left the south band half empty. The clock-tree stage's hold repair then added 8,449
buffers (all BUFx2 RVT, 5,665 of them in the north band) on top, taking a 5 um bin to 103% of its
sites. 20 bins were over 90% and 53 over 85%.

Change
------

The partition is placed at 0.60, the density the top already used (``flow/global_place.tcl``). On
the new placement after the tree the south rows are at 55 to 67% and the north at 71 to 77%, and
the 5 um bins over 85% fell from 49 to 25 (over 90%: 19 to 9).

A second trial, a site of padding beside each hold buffer at every legalization on top of the
0.60 placement, was built to its global route in a scratch worktree (setup +16.25 ps, hold +4.32
ps, 27 bins over 85%). It was not routed, since the 0.60 route converged, and it is not committed.

Build
-----

The stages from global placement to the detailed route ran in a scratch worktree of commit
5649ce5 with the density change, then were copied into the project's build folder. Placement,
clock tree and global route ran at 3 threads beside the other work, the detailed route at 12. The
two scripts' later edits are comments only (commit 45c140b), and the stamps of the placement and
route stages were written again for them. The stages from the ECO on ran in
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in the project's checkout, from 20:23 UTC.

=================  ===========  ==============================================================
stage              ended        figures
=================  ===========  ==============================================================
placement          16:09        setup +0.51 ps (estimate before the tree); HPWL 304,880 um
                                (R2 295,303)
clock tree         16:37        setup +23.53 ps, hold +5.62 ps; 8,591 hold buffers
global route       17:41        setup +17.39 ps, hold +3.91 ps, no overflow (R2 +15.53, +3.93)
detailed route     20:12        clean after 9 iterations, 2 h 27 min; antenna check clean
=================  ===========  ==============================================================

The detailed route's violations by iteration::

    iteration    0       1      2      3    4    5   6  7  8
    R3           20,501  3,253  2,180  155  37   14  5  5  0
    R2           20,164  3,615  2,375  292  143  76  63 (not ended)
    P11          19,896  3,143  2,250  187  33   11  11 0

Iterations took 19, 26, 21, 20, 10, 15, 5, 4 and 26 minutes. The last five violations sat along
an M5 strap at x 49.5 um in the north band and one by the status FIFO in the south. Wire: M2 82,232
um, M3 167,598, M4 93,885, M5 58,848 (402,563 um), peak 29.9 GB.

Later steps
-----------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` (steps in ``build/signoff/steps.txt``):

=================  ========  ====================================================================
step               time      result
=================  ========  ====================================================================
gds-port           468 s     ECO stage: setup +33.39 ps, hold +4.03 ps after its swaps (fresh
                             session)
views-port         278 s     LEF, netlist, Liberty and SPEF, one corner a session
latency-port       171 s     core_clk 278.6 to 318.2 ps from the pin at SS (mean 299.3; P11 274.0
                             to 304.9), TT 224.1 to 262.6
handoff-port       233 s     pass
signoff-port       2,638 s   S17: SIGNOFF PASS sch_port, 27 checks
=================  ========  ====================================================================

S17's figures, written to ``runs/signoff.csv`` by ``--record``: setup +33.4 ps and hold +3.7 ps at
worst, 54,065 timed endpoints, 67,174 synthesized cells, 10,721.3 um2 of cells, 402,565 um of wire,
15.67 mW. Its mutant item lists the seven survivors the README names (9, 20, 31, 33, 92, 95, 97).
The top's rows of the file are still those of S16 on the earlier RTL.

The same run built the top on the new views beside S17: floorplan to global route by 21:26, where
the global-route gate read setup -2.09 ps and hold +5.94 ps (gate -15 ps). It was stopped in the
top's detailed route at 21:33 so that the files could be committed; the top's stages up to its
global route keep their stamps in the build folder. Not reached: the top's route, ECO, views and
sign-off run, the own checks and the routed scan shift.
