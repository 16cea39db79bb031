# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

![Routed top with the routed partition in its eight outlines](doc/images/sch_top_routed.png)

The design is **not signed off**. Both levels are routed, have a GDS and have had one whole sign-off
run: the partition in run S1 and the top, placed on the routed partition's views, in run S2 (record
T3). Both runs say SIGNOFF FAIL, on the items listed below and in `signoff/pending`; LVS, gate-level
simulation, equivalence, clock trees, IR drop, power and the mutant bar pass at the top. Most of the
misses come from the partition as routed in run P5: pins 12 nm beside its M5 straps, ports without a
buffer, and MAC and chain inputs that it does not hold for its own clock tree while the top has no row
to delay them in. Run P6 takes the partition again with those three fixed: routed with no router
violation, its partial sign-off run S3 (slack, electrical, routing, DRC) shows no DRC marker, every
port buffered, one slew pin, hold met in func mode, -12.0 ps of hold in shift on 53 ring inputs and
-19.1 ps of setup at SS on 18 endpoints. Its whole sign-off run and a top built on its views are next. S1 and S2 come from the flow of commit bc250ff; from commit 34a761d on, `make` builds the
partition of P6. The RTL is frozen at commit 56e7283.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 56e7283; the records are in
[runs/](runs/runs.rst). S1 is the partition's whole sign-off run (layout of run P5), S3 a partial one
(slack, electrical, routing, DRC) on the partition of run P6, S2 the top's
(layout of run T3, on the views of P5); "flat" figures come from the project's own checks on those two
layouts together.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition: setup met in both modes at SS, TT and FF, worst +1.6 ps (P5); P6: -19.1 ps at SS on 18 endpoints (open); top: -19.2 ps at SS on 4 request inputs; flat: -168.1 ps at SS on 306 request inputs (open) | S1, S3, S2, own check flat_timing |
| hold at SS, TT and FF in both modes | met | partition: -13.0 ps at FF, -5.2 ps at TT, -25.9 ps in shift at SS (P5); P6: met in func, -12.0 ps in shift at SS on 53 ring inputs; top: -121.4 ps at SS on the 328 MAC inputs and -172.8 ps in shift on the partitions' chain inputs (open) | S1, S3, S2 |
| request to grant without contention | at most 12 cycles | 11 cycles | S1, S2 (bench workload) |
| line rate with every queue backlogged | at least 99% | 99.36 % | S1, S2 (bench workload) |
| line and branch coverage | at least 90% | partition 96.4% / 95.6%, top 96.8% / 95.6% | signoff coverage |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 15 of 20 | S1 |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | S2 |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles | make xcheck |
| scan shift through every chain | every chain | 32 of 32 on the routed partition; 274 of 274 on the routed top | make scan-sim-port, scan-sim-top (T3) |
| DRC | no class beyond a stock block's | partition: 4 markers of M5.S.1 at south pins beside the M5 straps (P5), none on P6; top: 8 of M5.S.1 at the same kind of pins (open) | S1, S3, S2 |
| LVS | clean | partition and top clean | S1, S2 |
| routing, grid, placement | clean | partition clean (P5; routing on P6 too); top: 80 M5 spacing violations at partition pins beside the straps (open) | S1, S3, S2 |
| insertion delay | at most 600 ps per domain | partition alone 466 ps from its pin; flat at SS: core_clk 741 ps, ring_clk 690 ps, scan_clk 994 ps (open) | S1, own check clock_report |
| skew | at most 100 ps | partition alone 46 ps; flat at SS: core_clk 247 ps, ring_clk 225 ps, each partition 49.5 ps within itself (open) | S1, own check clock_report |
| hold buffers | under 8% of cell area per level | partition 0.94% (P5), 5.13% (P6); top 11.34% (T3, open) | own check cell_mix |
| SLVT share | at most 25% of cells | partition 10.68% (P5), top 6.18% | own check cell_mix |
| static IR drop | at most 3% per rail (1% inside the partition) | partition 0.22%, top 0.95% | S1, S2 |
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
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its own checks and scan shift, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci`, so that the independent steps run side by side on 15 cores |
| `make gds-port views-port` | the partition to its GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF), each stage rerun only when its inputs change |
| `make gds-top` | the top on the routed partition's views, to its GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make signoff` | every level rebuilt to its GDS with the ECO stages, the hand-off views, the whole sign-off run of each level, and the own checks; it lists each step's result and fails if any step failed. It takes hours and runs outside CI. |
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
the self-checking testbench with twelve runs, coverage above 90% at both levels, the four-state
simulation, scan shift through every chain at both routed levels, both levels routed with their GDS,
the hand-off views of both levels (`make handoff`, run on the layouts of P6 and T3 in record H1), one
whole sign-off run at each level (S1, S2), the project's own checks run on the routed levels (flat
timing, clock insertion and skew, cell mix, TT hold report), `make signoff`, and CI.

Open, with the items in `signoff/pending`: the partition's setup at SS (-19.1 ps) and shift hold
(-12.0 ps) and one slew pin on P6 (S3), whose whole run is still to come; the top's routing and DRC
misses at the P5 partition's pins beside the M5 straps (S2); the top's hold at the MAC and chain inputs and the 856 south ports without a top buffer
(no top row lies beside them); the top's setup on four request inputs; clock insertion and skew across
the hierarchy (core_clk 741 ps and 247 ps flat), since flat the partitions' flops come 320 to 380
ps after their clock pins against 206 ps in the partition's views (each pin drives a 90 um wire to a
clock mux near the partition's middle); flat timing; the top's hold-buffer area (11.34%); and the partition's mutant bar
(25 of 30). The TT hold report on the P6 partition inside the T3 top (H1) fails: -84.6 ps in shift
on partition inputs, -65.9 ps in func and -102.7 ps in shift on the top's grant outputs, and the
top's 11.34%. `make signoff` has not yet been run whole. `make ci` ran its steps in series and took 4,711 s
from an empty build; its steps now run in parallel branches, and on 15 cores it is expected to take
about 39 minutes, set by the partition's and the top's placements in series (run C2, estimated from
the steps' measured durations; no full run on free cores yet).

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst)
