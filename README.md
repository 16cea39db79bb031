# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

<img src="doc/images/sch_top_routed.png" width="560" alt="Routed top with the routed partition in its eight outlines">

The picture is the routed top of run T13 with the routed partition of run P11 drawn into its eight
outlines (`make picture`). Both layouts were built from the RTL before the repairs of commit 12d3b3e.
The partition alone is in [doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

## Status

**The design is not signed off on its current RTL.** Commit 12d3b3e repairs five faults of the
partition's RTL: status words lost while rejects kept the event queue busy, grants from a candidate
checked before a time step, `GRANT_LEAD_NS` writes that did not void the look-ahead results, a shaped
class's credit lost between a grant and its next head, and a forward step that ended the drain wait's
grant lead at once. The testbench has a directed phase for each, which fails on the RTL before the
repair and passes after it (verification chapter, Runs).

The partition is laid out again on this RTL. R2's detailed route did not converge: the placer had
packed the north rows by the request pins, and the hold buffers took them to 75-84% of their sites.
Placed at a density of 0.60 (commit 45c140b, record R3), it routed clean in 9 iterations, and its
whole sign-off run S17 (`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`, from 20:23 UTC on Dec
24 at commit 45c140b) says SIGNOFF PASS for sch_port: 27 checks, setup +33.4 ps and hold +3.7 ps at worst over both modes and SS, TT and FF. **The top is not yet signed off on this RTL**: the same run
was building the top on the new partition's views when these files were committed, so the top has
no final database, sign-off run, flat check or routed scan shift on the current RTL. The top's
layout figures below are those of run T13 (whole run S16) on the RTL of commit 56e7283.

## Targets and results

The records are in [runs/](runs/runs.rst). Functional figures come from the
testbench on the RTL of commit 12d3b3e with the directed phases of commit 2782a85 (sign-off runs
`--only lock,design,bench,coverage` and `--only mutants` at both levels, recorded in R2). Layout
figures are marked with their run. The partition's come from its layout of the current RTL (R3 at
commit 45c140b, whole run S17); the top's and the flat ones ("flat" meaning with the partition in
its eight places) from the layouts of the RTL of commit 56e7283 (T13 after its port-hold stage with
S16, and the own checks on T13 and P11's views). Hold-buffer and SLVT shares, IR drop and the flat
checks are not yet measured on the current RTL.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition +33.4 ps (R3, S17); earlier RTL: top +20.1 ps at worst over SS, TT and FF in both modes (T13); flat +22.5 ps | S17, S16, own check flat_timing |
| hold at SS, TT and FF in both modes | met | partition +3.7 ps at worst (R3, S17); earlier RTL: top +0.28 ps (T13); flat -2.2 ps at FF in shift on 3 endpoints (open) | S17, S16, own check flat_timing |
| request to grant without contention | at most 12 cycles | 11 cycles | bench workload (R2 function runs) |
| line rate with every queue backlogged, at the default `GRANT_LEAD_NS` (with 64-byte frames, at least 99% up to a lead of 400 ns) | at least 99% | 99.41% | bench workload (R2 function runs) |
| line and branch coverage | at least 90% | partition 97.5% / 96.1%, top 97.6% / 96.0% | signoff coverage (R2 function runs) |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff mutants with the scenarios of the verification chapter, Mutants |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff mutants with the scenarios of the verification chapter, Mutants |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles, its self-test catching a planted fault | make xcheck in CI (fresh clone of 4d43708) |
| scan shift through every chain | every chain | not checked on routed layouts of the current RTL (open, `signoff/pending`); CI shifts every chain of the placed partition | make scan-sim-routed not run; CI ci-scan-port |
| DRC | no class beyond a stock block's | partition none (R3); earlier RTL: top none (T13) | S17, S16 |
| LVS | clean | partition clean (R3); earlier RTL: top clean (T13) | S17, S16 |
| routing, grid, placement | clean | partition clean (R3); earlier RTL: top clean (T13) | S17, S16 |
| slew, capacitance | within the limits | partition met (R3); earlier RTL: top met (T13) | S17, S16 |
| insertion delay | at most 600 ps per domain | partition core_clk 278.6 to 318.2 ps from its pin at SS (R3, make latency-port); earlier RTL, flat core_clk 614.4 ps at the top's `u_intake.input_egress[0][8]` (open), ring_clk 490.3 ps, port_clk 202.2 ps | R3 record, own check clock_report on T13 |
| skew | at most 100 ps | earlier RTL, flat on T13: core_clk 77.7 ps, ring_clk 49.5 ps, port_clk 7.2 ps, scan_clk 92.5 ps | own check clock_report on T13 |
| hold buffers | under 8% of cell area per level | earlier RTL: partition 4.93% (P11), top 6.06% (T13) | own check cell_mix |
| SLVT share | at most 25% of cells | earlier RTL: partition 11.31% (P11), top 7.70% (T13) | own check cell_mix |
| static IR drop | at most 3% per rail (1% inside the partition) | earlier RTL: partition 0.56% (P11), top 0.95% (T3) | S12, S2 |
| partition utilization, shape | 58%, 1:2 | 57.7%, 91.6 x 183.6 um core (2.0:1) | check_floorplan (CI) |
| outline, channels | about 3:1, at most 12 um | 835.7 x 278.6 um (3.0:1), channels 11.0 um | check_floorplan (CI) |
| cells per partition (estimate) | about 26,000 | 67,174 synthesized (12d3b3e) | R2 synthesis |
| cells of the top (estimate) | about 17,000 | 29,499 with 20 macros, synthesized (earlier RTL) | S16 |

## Closed and open

Closed: the specification and interface with the rules of the repaired RTL, the reference model,
the RTL of both levels at commit 12d3b3e, the self-checking testbench with twelve runs and the five
directed phases of the repairs, coverage above 90% and the mutant bars at both levels, the hand-off
flow (`make handoff`), the four-state simulation, the project's own checks, CI, and the partition's
layout on the current RTL with its sign-off (R3, SIGNOFF PASS in S17).

Open, with the items in `signoff/pending`:

- Sign-off of the top on the current RTL. The partition is signed off on it (S17, record R3); the top
  has not been built on the new partition's views to the end, nor signed off, and the own checks
  (flat timing, clock trees, cell mix, TT hold report) have not run on the new layouts. The next step
  is the rest of `make signoff SIGNOFF_FLAGS=--record`: its finished partition stages are kept by their
  stamps, so it goes on from the top's build (about 1 h 10 min), then the top's sign-off run (about
  1 h) and the own checks. Until then the top's figures above do not describe the design.
- Scan shift through every chain on the routed layouts (`scan_shift`). The scan shift simulation
  with its self-test has not run on a routed layout of the current RTL at either level, so the
  wiring of the top's 18 chains and of the partitions' 256 chains from the top's pins is unchecked on
  the delivered design. `make scan-sim-routed` runs it once both final databases exist; it is the
  last step of `make signoff`.
- Flat across the hierarchy, on the earlier RTL's T13 and P11 (own checks): hold at FF in shift,
  -2.2 ps on 3 endpoints into `u_port_4`'s `time_now` inputs, and core_clk insertion 614.4 ps at the
  top's `u_intake.input_egress[0][8]` (limit 600). Both are to be measured again on the new layouts
  (`flat_timing`, `insertion_core_clk`).
- Testbench weaknesses: the top's survivor 96 (bit 1 of the gate engine's epoch stuck at 1 at a
  step) needs two steps within one SRAM read, which no case has (verification chapter, Mutants),
  the timestep phase's forward-step check caught the old fault in only about 40% of its steps, and
  the partition-alone forms of the repaired faults (a 48-entry table, a step after a core reset) are
  not run, since the testbench always holds the top.
- CI: `.ci/run` from a fresh clone of commit 44e9e78, with HOME set to an empty folder, passed in
  1,549 s (26 min) on an otherwise idle machine, against the 20 minutes that the requirements aim at. The
  twelve runs now take about 41 s, and the mutant runs at both levels set CI's length.
- No release is declared. `make signoff` has not yet run whole from a fresh clone: its run R1 at
  commit 28c4895 was cut off by a machine restart during the top's sign-off run (record R1).

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off. `make` rebuilds every result from the committed
files; each flow stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its own checks and scan shift, the top placed beside it on the floorplanned partition's abstract, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci` |
| `make gds-port views-port` | the partition to its GDS and its timing views (about 4 h on 12 threads; R3's detailed route alone took 2 h 27 min) |
| `make gds-top views-top` | the top on the routed partition's views, to its GDS (about 1 h 10 min) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make signoff` | both levels rebuilt to their GDS, their hand-off views, the whole sign-off run of each level with the release bars (the partition's beside the top's build), then the own checks four at a time and their self-tests beside the routed scan shift and the four-state simulation; each step's result and wall time go to `build/signoff/steps.txt`, and it fails if any step failed. `make signoff SIGNOFF_FLAGS=--record` runs the sign-off runs without the release bars and writes `runs/signoff.csv`, as needed after a change that moves the figures. It takes about five hours and runs outside CI. |
| `make picture` | the layout pictures in doc/images from the routed top and partition |
| `signoff run signoff/sch_port.toml` | the whole sign-off run of the partition; `sch_top.toml` for the top |
| `make xcheck`, `make scan-sim-routed`, `make own-checks` | the own checks: four-state simulation, scan shift through every chain of both routed levels (with its self-test), and flat timing, clock trees, cell mix and the TT hold report |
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

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst), with the closure history of the earlier layouts
