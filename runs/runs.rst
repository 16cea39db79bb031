Runs
====

One row per run that decided something. WNS and TNS are at the slow corner with OCV and the
specification's uncertainties; before the clock tree the clocks are ideal. Hold, global-route overflow
and DRC are given once those stages have run.

=====  ==========  ===========  ========  ============  ======  ========  ====== ===================
run    level       stage        WNS ps    TNS ps        hold    overflow  DRC    cell area um2
=====  ==========  ===========  ========  ============  ======  ========  ====== ===================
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
P5     sch_port    clock tree   +3.5      0             +6.9    not run   not    10,175 placed
                   (estimate)                           (SS)              run
P5     sch_port    global       -5.5      -5.5          +10.0   none      not    10,196
                   route                                (SS)              run
P5     sch_port    detailed     met       0             -13.0   none      0      10,196
                   route, S1                            FF                router
                                                                          4 deck
P5     sch_port    ECO          +1.6      0             +12.0   none      see    +5.3% (5,300 hold
                   (estimate)                           own               P5     buffers, 246 port
                                                        margin                   buffers)
P6     sch_port    global       -0.48     -0.76         +7.61   none      not    10,619 after the
                   route                                (SS TT            run    tree; 410 port
                                                        FF)                      buffers
P6     sch_port    detailed     not       not           not     none      0      converged in
                   route        extr.     extr.         extr.             router 7 iterations
P7     sch_port    clock tree   +21.1     0             +6.7    not run   not    10,556 um2 (63%);
                   (estimate)                           SS TT             run    7,908 hold buffers
                                                        FF
P7     sch_port    global       +18.2     0             +9.8    1 gcell   not    75,620 cells; no
                   route                                SS TT             run    slew pin
                                                        FF
P7     sch_port    detailed     +14.4     0             -1.4    none      clean  10,615; 8,586 hold
                   route, S4                            shift             (S4)   buffers (5.90%)
                   (partial)                            SS
T1     sch_top     clock tree   +7.9      0             +6.0    not run   not    148,187 with
                   (estimate)                           (SS)              run    macros
T1     sch_top     global       -11.3     -11.8         -20.3   none      not    595 pins over
                   route                                                  run    the slew limit
T1     sch_top     detailed     not run   not run       not     none      not    stopped in its second iteration,
                   route                                run               run    11,072 violations after the first
T2     sch_top     clock tree   +4.5      0             +7.7    not run   not    3,582 hold buffers
                   (estimate)                                             run
T2     sch_top     global       -37.1     -141.8        -17.3   none      not    620 pins over
                   route                                                  run    the slew limit
T3     sch_top     global       -48.7     -110.4        -121.6  none      not    71 pins over the
                   route                                (MAC)             run    slew limit
T3     sch_top     detailed     -19.2     4 end-        -121.4  none      80     647,374 um of
                   route, S2                  points    SS,               router wire; 183.6 mW
                                                        -172.8            8 deck
                                                        shift
T4     sch_top     clock tree   -53.1     -53.1         +8.5    not run   not    3,389 hold buffers,
                   (estimate)                           SS FF             run    6.40% of cell area
T4     sch_top     global       -5.3      -5.3          -28.1   none      not    3,437 hold buffers,
                   route                                SS FF             run    6.46% of cell area
T5     sch_top     global       +3.4      0             -29.0   none      not    2,576 hold buffers,
                   route                                FF                run    4.93%; P7's routed views
B1     both        testbench                                                     12 of 12 runs pass after the fixes in the record
B3     sch_port    testbench                                                     12 of 12 runs pass with the status pacing check and the new
                                                                                 gates element; hand-made copies of two survivors fail
H1     both        hand-off                             see                          views, constraints and TT hold report from the
                   views                                record                       final databases of P6 and T3 (test of the targets)
C1     both        CI                                                            .ci/run from a fresh clone with an empty HOME and an
                                                                                 empty build folder passed in 92 minutes: 54 for lock,
                                                                                 design, bench and mutants of both levels (on a shared
                                                                                 machine), 38 for placement, early checks and the
                                                                                 floorplan check
T6     sch_top     global       -10.1     on the        +9.9    none      not    trunk repeaters and a buffer among
                   route                  intake        SS FF             run    far loads; 11 intake gates over the
                                                                                 slew limit (P7's routed views)
T7     sch_top     global       +5.1      0             +9.9    none      not    T6 with slew and setup repaired on
                   route                                SS FF             run    global-route parasitics; no slew pin
P8     sch_port    clock tree   +20.6     0             +4.8    not run   not    split leaves (52); 8,056 delay
                   (estimate)                           SS TT             run    cells; 10,581 um2 (63%)
                                                        FF
P8     sch_port    global       -136.6    before        -64.5   none      not    stopped: the split leaves broke
                   route        before    repair        FF                run    slots 30 and 34's clock wires;
                                repair                                           split taken out for small clusters
P8     sch_port    global       +20.3     0             -50.3   none      not    small clusters (559); hold repair
                   route                                before            run    begun on 713 endpoints and cut off
                                                        repair                   by the end of the session
C2     both        CI                                                            steps in parallel branches; expected about 39 minutes on
                                                                                 15 cores from the steps' durations, against 4,711 s in
                                                                                 series; the two placements in series set it
C3     both        CI                                                            the top placed on the floorplanned partition's abstract,
                                                                                 beside the partition's placement; expected about 32
                                                                                 minutes on 15 cores from the steps' times, against about
                                                                                 45 for C2's graph on the same times; the partition's
                                                                                 placement and early run set it; the whole .ci/run from a
                                                                                 fresh clone passed in 2,287 s on a shared machine
P9     sch_port    global       -71.1     first route   -113.3  none      not    P8's clock tree routed at 0.20 on
                   route                  alone, no     SS TT             run    M4-M5: clock nets led round the
                                          repair        FF                       head table (trial)
P9     sch_port    global       -61.8     -61.8         -12.4   none      not    0.10 on M4-M5; one input path and
                   route                                FF                run    9 scan hops of the head table left
                                                                                 after the last route
P9     sch_port    detailed     +7.9      0             -0.95   none      clean  10,673.5; 8,411 hold buffers
                   route, ECO,                          FF                (S6)   (5.74%); 79 threshold swaps;
                   S6                                                            hold on one endpoint; clock
                                                                                 slew over 60 ps at TT on 12 pins
P9     sch_port    ECO with     +7.9      0             +2.0    none      clean  10,673.5; 90 threshold swaps,
                   clock-edge                           FF                (S8)   11 on clock edges; hold met;
                   swaps, S8                                                     SIGNOFF OPEN on TT clock slew
                                                                                 (12 pins of one leaf net)
T8     sch_top     detailed     +18.2     0             +9.9    none      0      on P9's views before the clock-edge
                   route        (global                 global            router swaps; superseded by T9 when the
                                route)                  route                    partition's views moved
T9     sch_top     detailed     met       0             -72.9   none      0      36,379 cells, 5,365.9 um2; 2,900
                   route, S9    SS TT FF                FF                router hold buffers (5.52%); S9 stopped
                                                        (S9)                     in its DRC check; hold at TT, FF,
                                                                                 clock slew and 16 slew pins open
T10    sch_top     global       +2.34     0             +8.35   none      0      on P9's views, balanced to its measured
                   route,                               SS FF             router latency, clock nets on M6-M7; extracted
                   detailed                                                      pins 228.9-268.0 ps (T9 287.8-337.8);
                   route                                                         views and S10 lost with the machine
P10    sch_port    global       -5.39     -5.39         -50.70  none      not    rebuild after the machine was lost;
                   route                                FF                run    slot 58's gated leaf detoured on M2-M3;
                                                                                 detailed route cut off by the session
                                                                                 with 1 violation left
P11    sch_port    global       +14.96    0             +4.18   none      not    SLVT clock gates (ICGx5) and test muxes;
                   route                                SS TT             run    resistance-aware route; core_clk 274.0 to
                                                        FF                       304.9 ps from the pin, routed
P11    sch_port    detailed     +22.8     0             +2.4    none      clean  10,581.6 um2; clean in 8 iterations
                   route, ECO,                          FF                (S12)  (1 h 25 min); 6 threshold swaps;
                   S12                                  shift                    SIGNOFF PASS (S11 failed only on the
                                                                                 stale pending row, removed)
T11    sch_top     global       +1.23     0             +9.17   none      not    on P11's views; first route stopped by the
                   route                                SS FF             run    gate at -36.41 ps (gnt_ready), then
                                                                                 resistance-aware
T12    sch_top     global       +26.77    0             +10.01  none      not    on P11's views timed on its extraction;
                   route                                SS FF             run    all-SLVT tree, split leaves, SRAM branch
                                                                                 45-80 ps early; 2,218 hold buffers at CTS
T12    sch_top     detailed     +32.25    0             -23.10  none      clean  clean in 30 min; balance stage with the
                   route, ECO                           SS TT             router spread first; 794 swaps, 595 partition
                                                        FF                       inputs short; flat hold -1.5 ps in func,
                                                                                 -22.6 ps at FF in shift
T13    sch_top     global       +7.41     0             +2.26   none      not    clock estimate corrected toward
                   route                                SS FF             run    extraction; SLVT scan gate; top balanced
                                                                                 between SS and FF; 1,281 hold buffers
T13    sch_top     detailed     +18.57    0             -3.18   none      clean  clean in 23 min; 12 trunk swaps in the
                   route, ECO                           SS TT             router balance; 237 ECO swaps; S14: hold
                                                        FF                       -1.0 ps at FF in shift (2 endpoints),
                                                                                 5,809.1 um2, hold buffers 6.06%
T13    sch_top     port-hold    +20.1     0             +0.28   none      clean  2 intake registers to RVT; S16:
                   stage, S16                           FF                (S16)  SIGNOFF PASS (29 checks); flat: hold
                                                        shift                    -2.2 ps at FF in shift, core_clk
                                                                                 insertion 614.4 ps
R1     both        make         +22.8     0             +2.4    none      clean  fresh clone of 28c4895: P11 and T13
                   signoff      (port)                  (port)            (port) reproduced; partition's release run
                                                                                 SIGNOFF PASS; top's run cut off by a
                                                                                 machine restart after LVS
R2     sch_port    detailed     +15.53    0             +3.93   none      63     RTL of 12d3b3e (repairs); route not
                   route (not   (GRT)                   (GRT)             router ended at iteration 7, one worker
                   ended)                                                 iter 6 at a time from iteration 5
R3     sch_port    detailed     +17.39    0             +3.91   none      0      placed at 0.60 (commit 45c140b); clean
                   route        (GRT)                   (GRT)             router after 9 iterations in 2 h 27 min
R4     sch_top     detailed     -2.74     -3.46         -21.43  none      0      on R3's views; clean after 7 iterations in
                   route        (extr.)                 (extr.)           router 52 min; balance apply floor -15 ps
                                                                                 (commit 01c88b3); ECO 256 swaps
R4     sch_top     scan-hold    +7.2      0             +4.2    none      clean  4 scan_clk trunk swaps (commit 3d1f75a);
                   stage, S18                           FF                (S18)  S18: SIGNOFF PASS both levels; flat: hold
                                                                                 -7.4 ps at SS in shift, core_clk insertion
                                                                                 648.7 ps
E1     sch_port    ECO, first   -55.8     not read      +15.4   none      15     port-flush patch on R3 (7 cells, 25
                   routing      (SS)                    (SS)              router nets); equiv with the patched RTL's
                   pass                                                   (last) synthesis passes; second pass open
E1     sch_top     ECO          +3.9      0             +0.7    not run   not    estimate in STA on R4: two balance
                   (estimate)   (flat)                  (flat             run    buffers out, trunk SLVT, scan head RVT;
                                                        FF)                      insertion 603.0 ps; not routed
N1     sch_port    detailed     +7.42     0             +4.81   none      0      RTL with the flush mend (commit
                   route        (GRT)                   (GRT)             router 74bfdf2); clean after 14 iterations in
                                                                                 3 h 1 min
N1     sch_port    ECO          +27.26    0             +4.33   none      0      7 swaps; fresh-session verdict
                   (extr.)                              (extr.)           router
N1     sch_port    whole run    +27.3     0             +4.3    none      clean  S19: SIGNOFF PASS, 28 checks; the two
                   S19                                  FF                (S19)  planted flush faults caught
N1     sch_top     global       +7.40     0             +11.63  none      not    on N1's views; core_clk 8 balance
                   route                                                  run    buffers (lead 48 ps)
N1     sch_top     detailed     not       not           not     none      0      clean after 5 iterations in 21 min
                   route        extr.     extr.         extr.             router
=====  ==========  ===========  ========  ============  ======  ========  ====== ===================

S1 is the first whole sign-off run of the partition, on the routed layout before the ECO, and S2 the
first of the top, on the routed top of run T3; their figures are in runs/signoff.csv. S3 ran slack,
electrical, routing and DRC only, on the routed partition of run P6 (record P6). Records: P5
(partition clock tree, routing, ECO), H1 (hand-off views and the TT hold report), T1 and T2 (top clock trees and global route), T3 (the top
routed, and S2), T4 (port rows, clock trunks and SRAM branches, on P7's clock-tree views), P7 (the partition's clock roots at its pins), T5 (the top on P7's routed views), T6 (T6 and T7: trunk repeaters and a repair on global-route parasitics at the top), P8 (split leaves, the threshold-swap ECO, and small clusters), P6 (the partition with pins clear of the straps, port buffers and held inputs), B2 (the look-ahead fault), P1 (first synthesis and placement), P2 (``OGT_DEPTH`` 16), P3 (both levels after the path
work, and the chain that ended on a synchronizer, which P4 restitched), B1 (first testbench runs), B3 (the status pacing check and the list-cycle case), C2 (CI in parallel branches), C3 (the top placed on the floorplanned partition's abstract), T9 (T8 and T9: the top on P9's routed views, and S9), T10 (the top balanced to the partition's measured latency), P10 (the partition rebuilt, and its clock latency), P11 (SLVT clock gates, the resistance-aware route, S11 and S12), T11 (the top on P11's views), T12 (the top on extraction-timed views with an SLVT tree, S13), T13 (the top's clock estimate corrected toward extraction, S14), T13 port hold (the port-hold stage, S15 and S16, and a tree trial), R1 (``make signoff`` from a fresh clone), R2 (both levels rebuilt on the repaired RTL), R3 (the partition's placement density and its clean route), R4 (the top routed on R3, the balance floor and the scan-hold stage, S18), E1 (the port-flush ECO on R3 and R4), N1 (both levels laid out anew from the RTL with the flush mend), in
this folder under the same names. P4 repeats P3 with the corrected stitch, and every item of the
floorplan and scan check passes on it.

Closure history
---------------

The narrative below stood at the head of the README until commit 28c4895 and is kept
here unchanged; each run has its record.

Run P11 (record P11) rebuilt the partition with SLVT clock gates of drive 5 and SLVT test muxes in its
tree stage, and a resistance-aware global route whose stage fails beyond -15 ps of setup or hold. Its
core_clk registers come 274.0 to 304.9 ps after the clock pin at SS, and its detailed route was clean
in 1 h 25 min. S12: 27 checks pass; setup +22.8 ps and hold +2.4 ps at worst over both modes and SS,
TT and FF; TT clock slew 37.6 ps at worst against 60.

Run T13 (record T13, commits a44494f and 3def92c) rebuilt the top with its clock estimate corrected
toward extraction: on T12 the trunks to the partitions had extracted 21 to 34 ps later and the top's
own tree 18 to 27 ps earlier than the tree and global-route stages estimated. The two stages now
derate the trunks' and trees' delays by ratios fitted on T12's extraction, and the tree stage places
the top between SS and FF with SLVT buffers. After its balance and ECO stages, S14 missed only hold in
shift at FF, -1.0 ps on 2 endpoints fed straight from the ``req_data`` ports, which the ECO stage cannot
reach. The port-hold stage (record T13 port hold, commit 24d99f8) gives the capturing register of
such a path the next slower threshold when that helps and keeps setup: two intake registers went from
LVT to RVT, no wire changed. S16 (60 min) then passed all 29 checks: setup +20.1 ps and hold +0.28 ps
at worst over SS, TT and FF in both modes, DRC, LVS, routing, clocks, IR, mutants and the level check.
Flat, on the views' netlists and SPEF of T13 after the stage and of P11 (own checks):

===========================================  =======  =======  =======  ========  ========  ==================
check (flat, T13 after its port-hold stage)  func SS  func TT  func FF  shift SS  shift TT  shift FF
===========================================  =======  =======  =======  ========  ========  ==================
setup, ps                                    +22.5    +121.4   +156.5   +1,657.8  +2,610.7  +3,146.2
hold, ps                                     +24.6    +14.1    +4.2     +16.5     +14.1     -2.2 (3 endpoints)
===========================================  =======  =======  =======  ========  ========  ==================

The shift FF miss is ``u_time.port_time[229]`` into ``u_port_4``'s ``time_now[37]`` input, every top cell of
it RVT already; on the top's own timing with the partition's FF view the same path has +3.99 ps, so
the view asks about 6 ps less of that input than the flat path does. core_clk reaches its registers
and SRAMs 536.6 to 614.4 ps after the pin at SS: skew 77.7 ps (met), and insertion 14.4 ps over the
limit at the top's ``u_intake.input_egress[0][8]``, behind a leaf hop of 72 ps from ``clkbuf_6_9_0``
(the partitions' registers 551.4 to 592.7 ps). A tree trial that moved the top's inner clock buffers
to their loads' centres made the estimate 43 ps worse and was taken out (record T13 port hold).
ring_clk (49.5 ps of skew), every port_clk (7.2 ps) and scan_clk (92.5 ps) meet their limits; the TT
hold report and the cell mix pass (the top's hold buffers 6.06%, SLVT 7.70%).

The partition's timing views were wrong until commit 9d8af1b: ``flow/views.tcl`` wrote each model
without reading back the extraction it had just made (record T12). The views are now timed on the
extraction, and the top's constraints derate the partition's hold checks by 1.08, since the model
carries no derate of its own. Run T12 rebuilt the top on those views with an all-SLVT clock tree; its
whole run S13 left hold (-22.7 ps at FF in shift on 422 endpoints) and 2 slew pins open.

Before P11: the partition's whole run S8 (routed P9 after its ECO stage) said SIGNOFF OPEN on the TT
clock slew of one detoured slot leaf, which S11 and S12 no longer show. The top's whole run S9 on T9
got through 24 checks before it was stopped in its DRC check: setup met at every corner, routing and
LVS clean, and four open items: hold at TT and FF into the partitions' gate-list read and chain
inputs (-72.9 ps at FF in func, -82.3 ps in shift), 16 pins over the slew limit, and TT clock slew on
4 pins. Run T10 traced the top's hold to a balance against the partition's Liberty view rather than
its measured latency, which ``make latency-port`` now gives; its layout was lost with the build machine
before its whole run. Since then the top's flow has a balance stage on the routed top's extraction
and an ECO stage whose setup verdict comes from a fresh session, both run on T11 and T12.

Earlier: the first whole runs, S1 on the partition of run P5 and S2 on the top of run T3, said SIGNOFF
FAIL. Run P7 put each clock's test mux beside its clock pin, and the top's runs T4 to T7 added a buffer
on every south port, trunk repeaters, and a repair on global-route parasitics. The build machine was
replaced twice, after T7 and after T10, and every build folder went with it; ``make`` rebuilds every
result from the committed files. P11 and S11 come from the flow of commit 6d43fec, T11 from commit
2590f00 with the top's resistance-aware route of commit 89932b0, T12 from commit dad9314 (the
partition's views rewritten from P11's unchanged layout), T13 and S14 from commit 3def92c, and T13's port-hold stage and S16 from commit 403fdeb;
the RTL is frozen at commit 56e7283.
