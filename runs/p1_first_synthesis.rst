P1: first synthesis and placement of both levels
=================================================

Both levels were synthesized and placed at full size from the first complete RTL, with
``OGT_DEPTH`` at its planned 32, the flow constraints (OCV derates and the specification's
uncertainties, ideal clocks) and the slow corner.

Figures
-------

===========================  ======================  =======================================
figure                       sch_port                sch_top
===========================  ======================  =======================================
synthesized cells            67,744                  29,924 with 12 SRAMs and 8 partitions
cell area                    9,014 um2               3,992 um2 of standard cells
flip-flops                   11,213                  5,892
die                          93.5 x 186.3 um         836.6 x 279.2 um
placed WNS, TNS              -19.1 ps, -2,925 ps     +80.1 ps, 0
SLVT share                   10.7%                   9.1%
===========================  ======================  =======================================

The partition's worst path ended at ``u_projection.proj_p[31]``. Before repair it stood at
-1,542 ps, most of it on ``scan_en`` into the SE pins of the table's scan flops, which repair
buffered.

Decisions
---------

The partition is 2.6 times the requirements' estimate of 26,000 cells. ``OGT_DEPTH`` moves only
about 2,700 cells per 16 entries (5,389, 8,067 and 10,193 cells for the table at 16, 32 and 48), so
it was set to its lower bound of 16, the value nearest the estimate, and the planned size was
corrected to the measured count. Nothing was padded or removed.

The chains did not fit. The partition needed 22 core chains of about 485 flops and the top 11 of
about 516, against the limit of 400. This run was stitched with the limit raised to 500 and 520 to
reach placement. The chain counts were set to 32 per partition and 18 at the top, which leaves about
15% of margin.

The outline follows from the partition's area: about 840 x 280 um rather than the plan's 600 x 200 um,
still 3:1.
