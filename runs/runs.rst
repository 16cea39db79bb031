Runs
====

One row per run that decided something. WNS and TNS are at the slow corner with OCV and the
specification's uncertainties; before the clock tree the clocks are ideal. Hold, global-route overflow
and DRC are given once those stages have run.

=====  ==========  ===========  ========  ============  ======  ========  =====  ===================
run    level       stage        WNS ps    TNS ps        hold    overflow  DRC    cell area um2
=====  ==========  ===========  ========  ============  ======  ========  =====  ===================
P1     sch_port    placement    -19.1     -2,925        not     not run   not    9,014 synthesized,
                                                        run               run    10,135 placed
P1     sch_top     placement    +80.1     0             not     not run   not    3,992 standard cells
                                                        run               run
P2     sch_port    placement    -25.9     -17,172       not     not run   not    8,910 synthesized,
                                                        run               run    9,859 placed
P3     sch_port    placement    -6.7      -41           not     not run   not    8,869 synthesized,
                                                        run               run    9,703 placed
P3     sch_top     placement    +13.2     0             not     not run   not    9,620 synthesized
                                                        run               run    with the SRAMs
P4     sch_port    placement    -6.7      -41           not     not run   not    9,703 placed; chain
                                                        run               run    15 restitched
P4     sch_top     placement    +8.6      0             not     not run   not    9,620 synthesized
                                                        run               run    with the SRAMs
B1     both        testbench    12 of 12 runs pass after the fixes in the record
C1     both        CI           ``.ci/run`` from a fresh clone with an empty HOME and an empty build
                                folder passed in 92 minutes: 54 for lock, design, bench and mutants of
                                both levels (on a shared machine), 38 for placement, early checks and
                                the floorplan check
=====  ==========  ===========  ========  ============  ======  ========  =====  ===================

Records: P1 (first synthesis and placement), P2 (``OGT_DEPTH`` 16), P3 (both levels after the path
work, and the chain that ended on a synchronizer, which P4 restitched), B1 (first testbench runs), in
this folder under the same names. P4 repeats P3 with the corrected stitch, and every item of the
floorplan and scan check passes on it.
