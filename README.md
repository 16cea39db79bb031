# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

![Routed top with the routed partition in its eight outlines](doc/images/sch_top_routed.png)

The picture is the routed top of run T13 with the routed partition of run P11 drawn into its eight
outlines (`make doc/images/sch_top_routed.png`, commit 3def92c's flow; the port-hold stage changed
two cells' thresholds and nothing that the picture shows). The partition alone is in
[doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

**Both levels say SIGNOFF PASS; the design is not signed off against two of the closure's own flat
checks.** The partition's whole run S12 on run P11 and the top's whole run S16 on run T13 after its
port-hold stage (commit 403fdeb's files, layouts unchanged since) both end in **SIGNOFF PASS**. Flat,
with the partition in its eight places, hold misses by 2.2 ps at FF in shift on 3 endpoints and
core_clk insertion is 14.4 ps over its 600 ps limit (both in `signoff/pending`, below).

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
shift at FF, -1.0 ps on 2 endpoints fed straight from the `req_data` ports, which the ECO stage cannot
reach. The port-hold stage (record T13 port hold, commit 24d99f8) gives the capturing register of
such a path the next slower threshold when that helps and keeps setup: two intake registers went from
LVT to RVT, no wire changed. S16 (60 min) then passed all 29 checks: setup +20.1 ps and hold +0.28 ps
at worst over SS, TT and FF in both modes, DRC, LVS, routing, clocks, IR, mutants and the level check.
Flat, on the views' netlists and SPEF of T13 after the stage and of P11 (own checks):

| check (flat, T13 after its port-hold stage) | func SS | func TT | func FF | shift SS | shift TT | shift FF |
|---|---|---|---|---|---|---|
| setup, ps | +22.5 | +121.4 | +156.5 | +1,657.8 | +2,610.7 | +3,146.2 |
| hold, ps | +24.6 | +14.1 | +4.2 | +16.5 | +14.1 | -2.2 (3 endpoints) |

The shift FF miss is `u_time.port_time[229]` into `u_port_4`'s `time_now[37]` input, every top cell of
it RVT already; on the top's own timing with the partition's FF view the same path has +3.99 ps, so
the view asks about 6 ps less of that input than the flat path does. core_clk reaches its registers
and SRAMs 536.6 to 614.4 ps after the pin at SS: skew 77.7 ps (met), and insertion 14.4 ps over the
limit at the top's `u_intake.input_egress[0][8]`, behind a leaf hop of 72 ps from `clkbuf_6_9_0`
(the partitions' registers 551.4 to 592.7 ps). A tree trial that moved the top's inner clock buffers
to their loads' centres made the estimate 43 ps worse and was taken out (record T13 port hold).
ring_clk (49.5 ps of skew), every port_clk (7.2 ps) and scan_clk (92.5 ps) meet their limits; the TT
hold report and the cell mix pass (the top's hold buffers 6.06%, SLVT 7.70%).

The partition's timing views were wrong until commit 9d8af1b: `flow/views.tcl` wrote each model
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
its measured latency, which `make latency-port` now gives; its layout was lost with the build machine
before its whole run. Since then the top's flow has a balance stage on the routed top's extraction
and an ECO stage whose setup verdict comes from a fresh session, both run on T11 and T12.

Earlier: the first whole runs, S1 on the partition of run P5 and S2 on the top of run T3, said SIGNOFF
FAIL. Run P7 put each clock's test mux beside its clock pin, and the top's runs T4 to T7 added a buffer
on every south port, trunk repeaters, and a repair on global-route parasitics. The build machine was
replaced twice, after T7 and after T10, and every build folder went with it; `make` rebuilds every
result from the committed files. P11 and S11 come from the flow of commit 6d43fec, T11 from commit
2590f00 with the top's resistance-aware route of commit 89932b0, T12 from commit dad9314 (the
partition's views rewritten from P11's unchanged layout), T13 and S14 from commit 3def92c, and T13's port-hold stage and S16 from commit 403fdeb;
the RTL is frozen at commit 56e7283.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 56e7283; the records are in
[runs/](runs/runs.rst). S1 is the partition's whole sign-off run (layout of run P5), S4 a partial one
(every layout check) on the partition of run P7, S8 the partition's whole run on the layout of run P9 after its ECO stage, S12 its whole run on P11 after its ECO stage (SIGNOFF PASS, commit 2590f00), S2 the top's whole run (layout of run T3, on the
views of P5), S9 the top's run on T9 that was stopped before its DRC check (its figures are the checks'
lines before the stop), S13 the top's whole run on T12 (commit dad9314), S14 its whole run on T13 (commit 3def92c), S16 its whole run on T13 after its port-hold stage (SIGNOFF PASS, commit 403fdeb); "flat"
figures come from the project's own checks, on T13 and P11 from the views' netlists and SPEF.
T4 figures are estimates from the top's global route on P7's clock-tree views.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition: +22.8 ps at SS in func, +1,024.9 ps in shift (P11 after its ECO stage); top: +20.1 ps at worst over SS, TT and FF in both modes (T13 after its port-hold stage); flat on it: +22.5 ps at SS in func, met in both modes at every corner | S12, S16, own check flat_timing (T13 views after the port-hold stage) |
| hold at SS, TT and FF in both modes | met | partition: met, +4.2 ps in func and +2.4 ps in shift at FF, at worst (P11 after its ECO stage); top: met, +0.28 ps at FF in shift and +4.6 ps at FF in func at worst (T13 after its port-hold stage; S14 before it -1.0 ps); flat on it: met except -2.2 ps at FF in shift on 3 endpoints (open; T12: -22.6 ps on 279) | S12, S16, own check flat_timing (T13 views after the port-hold stage) |
| request to grant without contention | at most 12 cycles | 11 cycles | S1, S2 (bench workload) |
| line rate with every queue backlogged | at least 99% | 99.36 % | S1, S2 (bench workload) |
| line and branch coverage | at least 90% | partition 96.4% / 95.6%, top 96.8% / 95.6% | signoff coverage |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | CI trial on commit 8c17610 |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | S2 |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles | make xcheck |
| scan shift through every chain | every chain | 32 of 32 on the routed partition; 274 of 274 on the routed top | make scan-sim-port, scan-sim-top (T3) |
| DRC | no class beyond a stock block's | partition: none (P6, P7, P9, P11); top: none (T12, T13) | S3, S4, S8, S12, S13, S14, S16 |
| LVS | clean | partition clean (P5, P7, P9, P11), top clean (T3, T9, T12, T13) | S1, S4, S8, S12, S2, S9, S13, S14, S16 |
| routing, grid, placement | clean | partition clean (P7, P9, P11); top clean (T9, T12, T13) | S4, S8, S12, S9, S13, S14, S16 |
| slew, capacitance | within the limits | partition met (P11); top met (T13; S13 had 2 slew pins) | S12, S16 |
| insertion delay | at most 600 ps per domain | partition from its pin to its registers at SS, routed P11 (make latency-port): core_clk 274.0 to 304.9 ps, ring_clk 165.5 to 170.1 ps, port_clk 171.1 to 177.1 ps; flat at SS on T13: core_clk 614.4 ps at the top's `u_intake.input_egress[0][8]` (open; partitions' registers 551.4 to 592.7 ps), ring_clk 490.3 ps, port_clk 202.2 ps; scan_clk (not bounded) 780.4 ps; on T12: core_clk 617.3 ps | P11 record, own check clock_report on T13 and T12 (views) |
| skew | at most 100 ps | flat at SS on T13: core_clk 77.7 ps with the SRAMs' early branch counted, ring_clk 49.5 ps, port_clk 7.2 ps, scan_clk 92.5 ps (all met; T11: core_clk 159.3 ps); partition: core_clk registers 30.9 ps apart at SS, clock slew met at TT, 37.6 ps at worst (P11); top clock slew at TT met (S14's clocks check; T9 had 82.9 ps on 4 pins) | own check clock_report on T13 (views), S12, S14 |
| hold buffers | under 8% of cell area per level | partition 4.93% (P11, 521.2 of 10,581.6 um2); top 6.06% (T13, 352.2 of 5,809.1 um2; T12 4.44%); TT hold report on P11 and T13: PASS in both modes | own checks cell_mix and hold_report on P11 and T13 (views) |
| SLVT share | at most 25% of cells | partition 11.31% (P11), top 7.70% (T13) | own check cell_mix on P11, T13 |
| static IR drop | at most 3% per rail (1% inside the partition) | partition 0.56% (P11), top 0.95% (T3) | S12, S2 |
| partition utilization, shape | 58%, 1:2 | 57.7%, 91.6 x 183.6 um core (2.0:1) | check_floorplan |
| outline, channels | about 3:1, at most 12 um | 835.7 x 278.6 um (3.0:1), channels 11.0 um | check_floorplan |
| cells per partition (estimate) | about 26,000 | 67,338 synthesized | S1 |
| cells of the top (estimate) | about 17,000 | 29,499 with 20 macros, synthesized | S2 |

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its own checks and scan shift, the top placed beside it on the floorplanned partition's abstract, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci`, so that the independent steps run side by side on 15 cores |
| `make gds-port views-port` | the partition to its GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF), each stage rerun only when its inputs change |
| `make gds-top` | the top on the routed partition's views, to its GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make signoff` | every level rebuilt to its GDS (the partition through its ECO stage, the top through its balance, ECO and port-hold stages), the hand-off views, the whole sign-off run of each level (the partition's beside the top's build), and the own checks; it lists each step's result and wall time in `build/signoff/steps.txt` and fails if any step failed. It takes hours and runs outside CI. |
| `make picture` | the layout pictures in doc/images, the README's from the routed top and partition |
| `signoff run signoff/sch_port.toml` | the whole sign-off run of the partition; `sch_top.toml` for the top |
| `make xcheck`, `make scan-sim-port`, `make own-checks` | the own checks: four-state simulation, scan shift, and flat timing, clock trees, cell mix and the TT hold report |
| `python3 model/make_cases.py` | regenerates the directed test cases and their expected events |

## Hand-off views

`make handoff` writes the views of each level from its final database into `build/handoff/LEVEL/`,
LEVEL being `sch_port` or `sch_top`. The integration notes give their corners, how they were written
and what they leave out.

| view | path under build/ |
|---|---|
| GDS (the top's with the partition in its eight places) | `handoff/LEVEL/LEVEL.gds` |
| LEF abstract | `handoff/LEVEL/LEVEL.lef` |
| Liberty at SS, TT and FF | `handoff/LEVEL/LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` |
| Verilog netlist | `handoff/LEVEL/LEVEL.v` |
| SPEF, one extraction under each corner's name | `handoff/LEVEL/LEVEL_ss.spef`, `LEVEL_tt.spef`, `LEVEL_ff.spef` |
| constraints of each mode at each corner | `handoff/LEVEL/LEVEL.func_ss.sdc` to `LEVEL.shift_ff.sdc` |
| checksums | `handoff/LEVEL/SHA256SUMS` |

`make hold-report HANDOFF=build/handoff` reports the TT hold slack and hold-buffer area of each level
from these views.

## Closed and open

Closed: the specification and interface, the reference model, the full RTL of both levels (frozen),
the self-checking testbench with twelve runs, coverage above 90% and the mutant bars at both levels,
the four-state simulation, scan shift through every chain at both routed levels (P9 and T3), both
levels' whole sign-off runs (S12 on P11 and S16 on T13 after its port-hold stage: SIGNOFF PASS),
the hand-off views of both levels (`make handoff`, record H1), the project's own checks, and CI with
its steps in parallel branches.

Open, with the items in `signoff/pending`:

- The partition's routed layout of P11 stands in the build folder of this session only; `make
  gds-port views-port` rebuilds it from the committed files (about 2 h 45 min on 12 to 14 threads).
  Its clock latency, 274.0 to 304.9 ps from the pin at SS, is 4.9 ps past the "about 300 ps" of the
  closure plan at its latest register (record P11).
- Flat across the hierarchy on T13 after its port-hold stage with P11 (own checks): hold at FF in
  shift, -2.2 ps on 3 endpoints into `u_port_4`'s `time_now` inputs, a gap of about 6 ps between the
  partition's FF view and the flat path that no threshold swap on the top reaches (next: a larger
  hold margin on the partitions' time inputs in the top's global-route repair); core_clk insertion
  614.4 ps at the top's `u_intake.input_egress[0][8]` (limit 600), behind a 72 ps leaf hop from
  `clkbuf_6_9_0` (records T13 and T13 port hold). The T13 layout stands in this session's build
  folder only; `make gds-top views-top` rebuilds it in about 1 h 45 min.
- Earlier top (T9 on P9's views, S9 stopped before DRC): hold at TT and FF into the partitions' gate-list read
  pins and chain inputs (-72.9 ps in func and -82.3 ps in shift at FF), 16 pins over the slew limit
  at SS (long request nets to partition 0), and TT clock slew on 4 pins of one leaf that spans 140 um.
  T10 traced most of it to the balance against the partition's view and to trunks on M4 (record
  T10), and on its extraction had hold -29.87 ps before the ECO stage and -17.07 ps after it; its
  layout was lost before S10. The balance stage on the extraction and the ECO stage's verdict in a
  fresh session are new and have not run on a routed top. DRC and the level check were not reached.
- Earlier, across the hierarchy: clock insertion and skew, flat at SS on T9 (own check clock_report, func):
  core_clk 416 to 756 ps with 340 ps of skew, the partitions' flops 110 to 230 ps after the top's,
  ring_clk 237 ps of skew (T3: core_clk 741 ps and 247 ps). Flat timing in func at SS on T9: setup
  -129.4 ps on 448 request-intake endpoints, hold -76.0 ps on 74 grant outputs. The other flat
  modes and corners and the TT hold report have not been run on T9 (the flat run was stopped when six sessions side by side ran the machine out of
  memory). The top's hold-buffer area is 5.52% on T9
  (T3 had 11.34%). Inside the partition, P11's stronger SLVT clock gates cut the tree builder's delay
  buffers from 41 to 24 and brought core_clk's registers to 274.0 to 304.9 ps after the pin at SS
  (P9: 285.0 to 353.2 ps); T13 gives them flat above.
- `make signoff` from a fresh clone rebuilds everything, about seven to nine hours of runs, more than
  one session; the partition's whole sign-off run now goes beside the top's build
  (`flow/signoff_all.sh`). A run from a fresh clone of commit 3916c70 with an empty HOME and an empty
  build folder (`make signoff NUM_CORES=12`) started in this session. Its first detailed route of the
  partition was killed by the kernel for memory when a release run of the top started beside it
  (`gds-port` FAIL after 8,835 s in `build/signoff/steps.txt`), and the next step routed the partition
  again; the run was still in that route when the session ended, so it has not run whole, and it must
  start again (completed stages are kept by their content stamps when the build folder survives).
- CI places the top on the
  floorplanned partition's abstract beside the partition's placement (run C3); the whole `.ci/run`
  from a fresh clone of commit 7f87e01 passed in 2,287 s (38 minutes) on a machine that was running
  the partition's stages and a sign-off run beside it, against the 40 minutes that were set and the
  20 that the requirements aim at. On the replacement machine, `.ci/run` from a fresh clone of commit
  893b6ee with an empty HOME passed in 2,100 s (35 minutes) beside the partition's P10 stages, and
  from a fresh clone of commit 4de4e87 in 1,300 s (22 minutes), and from a fresh clone of commit
  3def92c in 1,317 s (22 minutes) beside T13's last stages; the project's CI on its landing took
  1,199 s. From a fresh clone of commit 35bd5ea with an empty HOME it passed in 3,036 s (51 minutes)
  on a machine that was also running the partition's detailed route of `make signoff` (12 threads,
  28 GB) and a release run of the top, with under 3 GB of memory free for most of it. The partition's
  synthesis, placement and early run in series set its length.
- Release 1.0: see the section below.

## Release 1.0

Release 1.0 is not declared. Both levels' whole runs say SIGNOFF PASS on the layouts above (S12, S16),
and `signoff run signoff/sch_top.toml --release` on the top at commit 35bd5ea says SIGNOFF PASS with
the release bars (30 checks, the record check among them; 2 h 07 min beside other runs). It has not run on the partition at this
commit, `make signoff` has not yet run whole from a fresh clone, and two flat targets stay missed
(hold at FF in shift, core_clk insertion); the release waits for the first two and lists the
last.

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst)
