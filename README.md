# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

![Routed top with the routed partition in its eight outlines](doc/images/sch_top_routed.png)

The picture is the routed top of run T9 with the routed partition of run P9 drawn into its eight
outlines (`make picture`, commit c805e79). The partition alone is in
[doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

The design is **not signed off**, and no routed layout stands at this commit. The build machine was
replaced after run T10, which took the routed partition of run P9, the routed top of run T10 and every
build folder with it; run P10 rebuilt the partition from the committed flow, which this session took through its global route
(setup -5.39 ps, hold -50.70 ps at FF, from one head-table slot leaf routed round the table) into a
detailed route that the end of the session cut off with one violation left (record P10). The figures
below are those of the last layouts that were measured: the partition's whole sign-off run S8 (routed
P9 after its ECO stage) said SIGNOFF OPEN, with one open check, the TT clock slew on 12 pins of one
leaf net. The top's whole run S9 on T9 got through 24 checks before it was stopped in its DRC check:
setup met at every corner, routing and LVS clean, and four open items: hold at TT and FF into the
partitions' gate-list read and chain inputs (-72.9 ps at FF in func, -82.3 ps in shift), 16 pins over
the slew limit, and TT clock slew on 4 pins.

Run T10 (record T10) found why T9's top was early against its partitions: it had been balanced to the
partition Liberty view's clock-tree-path values (core_clk 240.6 ps at their midpoint), while the routed
partition's registers come 285.0 to 353.2 ps after its pin (mean 329.2 ps, measured by `make
latency-port`), and its trunks had taken M4 where they were estimated on M6. T10 balanced the top to
the measured latency with its clock nets on M6 and M7: extracted, the eight core_clk partition pins came
228.9 to 268.0 ps after the clock pin at SS (T9: 287.8 to 337.8 ps), and the partitions' registers
about 48 ps after the top's on average (T9: 110 to 230 ps). Before any ECO swap, T10's extraction gave
setup -10.55 ps and hold -29.87 ps at worst; its ECO stage left 98 endpoints under its hold target
(worst -17.07 ps at FF). T10's layout was lost before its views, whole run (S10) and own checks were
made. Since then the top's flow has a balance stage on the routed top's extraction (threshold swaps on
the trunk buffers, which a probe on T10 found to take the pins from 39.1 to 5.7 ps apart with five
swaps), ahead of its ECO stage, and the ECO stage takes its setup verdict in a fresh session (the ECO
session on T10 ended with -1543 ps of setup that a fresh session of the same swaps does not give). Both
are first run on the top built on P10's views; neither has run on a routed top yet.

Earlier: the first whole runs, S1 on the partition of run P5 and S2 on the top of run T3, said SIGNOFF
FAIL. Run P7 put each clock's test mux beside its clock pin, and the top's runs T4 to T7 added a buffer
on every south port, trunk repeaters, and a repair on global-route parasitics.

The build machine was replaced after T7, so every build folder was lost, and runs P8 and P9 rebuilt
the partition from the committed sources with the fixes for S4's two misses. Splitting wide clock
leaves after the tree was built unbalanced the gated subtrees (P8), so the leaves are now kept small
by the tree builder itself (559 clusters against 285). That tree's global route led the head table's
clock nets round it, because M4 and M5 were nearly full there (hold -113 ps before any repair), so P9
gives the router 0.10 in place of 0.20 on those layers. P9's partition routed clean and went through
the ECO stage, which swaps threshold voltage in place on the extracted database. Its last hold miss
(-0.95 ps at FF on one scan hop, S6) had no data cell left to slow, so the ECO stage now also moves
clock edges: the launching leaf buffer slower and the capturing flop faster, each swap kept only if
every pin it retimes stays at the targets (90 swaps, 11 of them on clock edges). The partition's whole
sign-off run S8 on it says SIGNOFF OPEN: 26 checks pass, hold is met in both modes at every corner
(+2.0 ps at worst), setup +7.9 ps at SS, and the one open check is the TT clock slew limit on 12 of
10,687 clock pins (73.9 ps against 60), all loads of one slot leaf net of the head table whose route
was detoured. T9 built the top on P9's final views with the flow of commit 368f044. S1 and S2 come from the flow of
commit bc250ff, S4 from the flow of commit 7747687, P9 and S6 from commit f8707e1, S8 from commit
368f044; the RTL is frozen at commit 56e7283.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 56e7283; the records are in
[runs/](runs/runs.rst). S1 is the partition's whole sign-off run (layout of run P5), S4 a partial one
(every layout check) on the partition of run P7, S8 the partition's whole run on the layout of run P9 after its ECO stage, S2 the top's whole run (layout of run T3, on the
views of P5), S9 the top's run on T9 that was stopped before its DRC check (its figures are the checks'
lines before the stop); "flat" figures come from the project's own checks on the S1 and S2 layouts
together, and have not been measured on T9.
T4 figures are estimates from the top's global route on P7's clock-tree views.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition: +7.9 ps at SS in func, +966.9 ps in shift (P9 after its ECO stage); top: met at SS, TT and FF in both modes (T9); flat: -129.4 ps at SS in func on 448 request-intake endpoints (T9 on P9, open; T3: -168.1 ps) | S8, S9, own check flat_timing (T9) |
| hold at SS, TT and FF in both modes | met | partition: met, +4.0 ps in func and +2.0 ps in shift at FF, at worst (P9 with clock-edge swaps); top: met at SS in func; -31.4 ps at TT and -72.9 ps at FF in func into the partitions' gate-list read pins, -19.5 / -56.0 / -82.3 ps at SS / TT / FF in shift into their chain inputs (T9, open) | S8, S9 |
| request to grant without contention | at most 12 cycles | 11 cycles | S1, S2 (bench workload) |
| line rate with every queue backlogged | at least 99% | 99.36 % | S1, S2 (bench workload) |
| line and branch coverage | at least 90% | partition 96.4% / 95.6%, top 96.8% / 95.6% | signoff coverage |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | CI trial on commit 8c17610 |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | S2 |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles | make xcheck |
| scan shift through every chain | every chain | 32 of 32 on the routed partition; 274 of 274 on the routed top | make scan-sim-port, scan-sim-top (T3) |
| DRC | no class beyond a stock block's | partition: none (P6, P7, P9); top: 8 of M5.S.1 at partition pins beside the straps (T3 on P5, open); not reached on T9 (S9 stopped) | S3, S4, S8, S2 |
| LVS | clean | partition clean (P5, P7, P9), top clean (T3, T9) | S1, S4, S8, S2, S9 |
| routing, grid, placement | clean | partition clean (P7, P9); top clean (T9; T3 had 80 M5 spacing violations at P5's partition pins) | S4, S8, S9 |
| insertion delay | at most 600 ps per domain | partition from its pin at SS, routed P7 view: core_clk 193 to 286 ps, ring_clk 134 to 143 ps, port_clk 172 to 199 ps; flat at SS on T9: core_clk 756 ps, ring_clk 597 ps, port_clk 236 ps (open; T3: 741 and 690 ps); T4 at global route, on P7's clock-tree views: core_clk 689 ps, ring_clk 546 ps (estimate, open) | P7 views, own check clock_report on T9 and T3, T4 record |
| skew | at most 100 ps | flat at SS on T9: core_clk 340 ps, ring_clk 237 ps, port_clk 13.2 ps (open; T3: 247 and 225 ps); T4 at global route: core_clk 128 ps, ring_clk 103 ps, scan_clk 137 ps (estimate, open); partition clock slew at TT over 60 ps on 12 pins, at most 73.9 ps (P9, open; P7 had 23 at up to 111.7 ps); top clock slew at TT 82.9 ps on 4 pins (T9, open) | own check clock_report on T9 and T3, T4 record, S8, S9 |
| hold buffers | under 8% of cell area per level | partition 5.74% (P9, 613.2 of 10,673.5 um2); top 5.52% (T9, 296.0 of 5,365.9 um2; T3 had 11.34%) | own check cell_mix on P9 and T9 (commit c805e79) |
| SLVT share | at most 25% of cells | partition 11.04% (P9), top 6.39% (T9) | own check cell_mix on P9, T9 |
| static IR drop | at most 3% per rail (1% inside the partition) | partition 0.59% (P9), top 0.95% (T3) | S8, S2 |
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
| `make signoff` | every level rebuilt to its GDS (the partition through its ECO stage), the hand-off views, the whole sign-off run of each level, and the own checks; it lists each step's result and fails if any step failed. It takes hours and runs outside CI. |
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
the four-state simulation, scan shift through every chain at both routed levels, both levels routed
with their GDS (P9 and T9; their layouts went with the build machine, and make rebuilds them), the hand-off views of both levels (`make handoff`, record H1), `make signoff`, the
project's own checks, and CI with its steps in parallel branches.

Open, with the items in `signoff/pending`:

- Partition: the TT clock slew limit on 12 clock pins (73.9 ps against 60), all loads of one head
  table slot leaf net whose route runs on M2 and M3 round the head table's data wiring (S8 on P9).
  Its driver is already the fastest threshold, so the ECO stage cannot help it; the route has to
  change.
- Top (T9 on P9's views, S9 stopped before DRC): hold at TT and FF into the partitions' gate-list read
  pins and chain inputs (-72.9 ps in func and -82.3 ps in shift at FF), 16 pins over the slew limit
  at SS (long request nets to partition 0), and TT clock slew on 4 pins of one leaf that spans 140 um.
  T10 traced most of it to the balance against the partition's view and to trunks on M4 (record
  T10), and on its extraction had hold -29.87 ps before the ECO stage and -17.07 ps after it; its
  layout was lost before S10. The balance stage on the extraction and the ECO stage's verdict in a
  fresh session are new and have not run on a routed top. DRC and the level check were not reached.
- Across the hierarchy: clock insertion and skew, flat at SS on T9 (own check clock_report, func):
  core_clk 416 to 756 ps with 340 ps of skew, the partitions' flops 110 to 230 ps after the top's,
  ring_clk 237 ps of skew (T3: core_clk 741 ps and 247 ps). Flat timing in func at SS on T9: setup
  -129.4 ps on 448 request-intake endpoints, hold -76.0 ps on 74 grant outputs. The other flat
  modes and corners and the TT hold report have not been run on T9 (the flat run was stopped when six sessions side by side ran the machine out of
  memory). The top's hold-buffer area is 5.52% on T9
  (T3 had 11.34%). Inside the partition, core_clk's registers come 285.0 to 353.2 ps after its pin
  at SS (P9), more than the 300 ps and 50 ps of spread that the closure plan sets for the partition, so
  with T10's pins (up to 268.0 ps) its latest registers sit about 621 ps after the chip's clock pin,
  over the 600 ps limit; the partition's tree needs rebuilding for it. On P10's tree about 105 ps of it
  is delay buffers that the tree builder puts before the ungated registers to meet the gated subtrees,
  and the tree builder's derate option does not move them (record P10).
- `make signoff` from a fresh clone rebuilds everything, about nine hours of runs (the partition's
  detailed route alone took 2 h 38 min), more than one session; it has not been run whole. Run P10
  is its partition half, made stage by stage with make.
- CI places the top on the
  floorplanned partition's abstract beside the partition's placement (run C3); the whole `.ci/run`
  from a fresh clone of commit 7f87e01 passed in 2,287 s (38 minutes) on a machine that was running
  the partition's stages and a sign-off run beside it, against the 40 minutes that were set and the
  20 that the requirements aim at. On the replacement machine, `.ci/run` from a fresh clone of commit
  893b6ee with an empty HOME passed in 2,100 s (35 minutes) beside the partition's P10 stages. The partition's synthesis, placement and early run in series set
  its length.
- Release 1.0 waits for the closure above.

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst)
