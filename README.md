# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

<img src="doc/images/sch_top_routed.png" width="560" alt="Routed top with the routed partition in its eight outlines">

The picture is the routed top of run R4 with the routed partition of run R3 drawn into its eight
outlines (`make picture`): the last finished layout of both levels, built from the RTL before the
flush mend below. The routed partition of run N1, laid out from the mended RTL, is in
[doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

## Status

**The design is not signed off: its layout is being rebuilt from the mended RTL. Both levels are
routed, and only the partition is signed off.** A port reset shorter than one core cycle per outstanding-grant entry
left entries in the table, since the flush ended when the port came up again. The RTL now keeps
the flush running until the table is empty and starts the drain wait only then (specification,
Resets), and `make` lays both levels out from it (run N1, commit 74bfdf2 on).

- Function: CI on a fresh clone of commit 74bfdf2 passed (testbench, coverage and mutants at both
  levels, the partition's flush test at a table depth of 48, the four-state simulation). The flush
  test fails in five of its seven rounds, and the testbench's short port reset fails, on the old
  flush, which the partition's sign-off run plants as two faults.
- Partition (N1): routed clean after 14 iterations, antenna clean; its ECO stage (threshold swaps in
  place) reads setup +27.26 ps and hold +4.33 ps on extraction at SS, TT and FF. Its whole sign-off
  run S19 (`make signoff-port SIGNOFF_FLAGS=--record`) says SIGNOFF PASS, with the two planted flush
  faults caught.
- Top: built on N1's partition views; core_clk's tree stage put 8 balance buffers ahead of the top
  (R4: 11); global route setup +7.40 ps and hold +11.63 ps with no overflow; detailed route clean
  after 5 iterations in 21 min, antenna clean. Its stages after the route (balance, ECO, port-hold,
  scan-hold, final) were started at this stop and not finished, so the top has no sign-off run,
  and the own checks have not run on the mended layout.
- The last finished layouts are R3 (partition) and R4 (top), of the RTL before the mend, with
  SIGNOFF PASS at both levels (S18); `make` at commit 9566671 builds them. The scripts that
  carried the mend onto them as an ECO (record E1; its route did not converge) are kept in eco/,
  outside the build and CI, and run at that commit.

## Targets and results

The records are in [runs/](runs/runs.rst). N1's figures come from the partition's build at commit
74bfdf2, its sign-off run S19 and the top's build at commit 1a533ee (the partition's inputs unchanged
since 74bfdf2); later commits change documents and records only. Functional figures are those of the mended RTL, from CI
on a fresh clone of commit 74bfdf2. Layout figures marked N1 are of the mended RTL's partition;
the others come from R3 and R4, the last finished layouts, of the RTL before the mend, with their
sign-off run S18 and the own checks on S18's layout netlists and parasitics; they are replaced as
N1's levels are signed off. "Flat" means with the partition in its eight places.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | N1 partition: +27.3 ps. R3/R4: partition +33.4 ps, top +7.2 ps at worst over SS, TT and FF in both modes; flat +6.1 ps | N1 S19; S18, own check flat_timing |
| hold at SS, TT and FF in both modes | met | N1 partition: +4.3 ps (FF). R3/R4: partition +3.7 ps, top +4.2 ps; flat -7.4 ps at SS in shift on 4 endpoints (open), every other mode and corner met (+4.0 ps at worst) | N1 S19; S18, own check flat_timing |
| request to grant without contention | at most 12 cycles | 11 cycles | bench workload (CI) |
| line rate with every queue backlogged, at the default `GRANT_LEAD_NS` (with 64-byte frames, at least 99% up to a lead of 400 ns) | at least 99% | 99.41% | bench workload (CI) |
| line and branch coverage | at least 90% | partition 97.5% / 96.2%, top 97.6% / 96.1% | signoff coverage (CI, fresh clone of 74bfdf2) |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff mutants (CI, fresh clone of 74bfdf2) |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff mutants (CI, fresh clone of 74bfdf2) |
| no unknown control output after reset | four-state simulation | passes, its self-test catching a planted fault | make xcheck (CI, fresh clone of 74bfdf2) |
| scan shift through every chain | every chain | R3/R4: 32 partition chains of 167 to 351 flops and the top's 274 chains (with the partitions' netlists) shift exactly their length; each self-test reports its broken chain alone | make scan-sim-routed (R4) |
| DRC | no class beyond a stock block's | N1 partition: none. R3/R4: none at either level | N1 S19; S18 |
| LVS | clean | N1 partition: clean. R3/R4: clean at both levels | N1 S19; S18 |
| routing, grid, placement | clean | N1 partition: clean (S19). N1 top: router and antenna clean, not yet signed off. R3/R4: clean at both levels | N1 S19; N1; S18 |
| slew, capacitance | within the limits | R3/R4: met at both levels | S18 |
| insertion delay | at most 600 ps per domain | N1 partition core_clk 278.8 to 316.2 ps from its pin at SS (R3: 278.6 to 318.2). R3/R4: flat core_clk 648.7 ps at the top's `u_gate_memory.address[0][16]` (open), ring_clk 507.7 ps, port_clk 223.5 ps, scan_clk 828.5 ps in shift | N1 latency-port; own check clock_report (R4) |
| skew | at most 100 ps | R3/R4 flat: core_clk 70.4 ps, ring_clk 61.4 ps, port_clk 19.4 ps, scan_clk 88.2 ps | own check clock_report (R4) |
| hold buffers | under 8% of cell area per level | R3/R4: partition 6.12%, top 6.04% | own check cell_mix (R4) |
| SLVT share | at most 25% of cells | R3/R4: partition 11.05%, top 7.66% | own check cell_mix (R4) |
| static IR drop | at most 3% per rail (1% inside the partition) | N1 partition: 0.31%. R3/R4: partition 0.35%, top 0.95% | N1 S19; S18 |
| partition utilization, shape | 58%, 1:2 | 57.3%, 91.2 x 182.5 um core (2.0:1) | check_floorplan (CI, fresh clone of 74bfdf2) |
| outline, channels | about 3:1, at most 12 um | 835.3 x 278.6 um (3.0:1), channels 11.4 um | check_floorplan (CI, fresh clone of 74bfdf2) |
| cells per partition (estimate) | about 26,000 | N1: 65,914 synthesized, 74,515 placed | N1 S19 |
| cells of the top (estimate) | about 17,000 | R4: 29,499 with 20 macros synthesized, 38,557 placed | S18 |

## Closed and open

Closed: the specification and interface with the flush rule, the reference model, the RTL of both
levels with the flush mend, the partition's flush test and the testbench's short-reset scenario
(both failing on the old flush), the mutant bars at both levels, the four-state simulation, CI, the
partition's route of the mended RTL (N1) and its whole sign-off run S19 (SIGNOFF PASS).

Open, with the items in `signoff/pending`:

- The mended RTL's layout (`layout`): the top is routed clean on N1's partition views, but its
  stages after the route have not finished and it has no sign-off run. The own checks, the routed scan shift and the
  hand-off views have not run on it.
- core_clk insertion, flat (`insertion_core_clk`): 648.7 ps on R4 at the top's
  `u_gate_memory.address[0][16]` against 600 ps (skew 70.4 ps, met). The top's flow now builds the
  lead that record E1's edits gave (the top 48 ps ahead of the partitions at its tree stage, 10 ps at
  its balance stage), estimated at 603.0 ps in STA on R4. On N1's routed top the balance stage ends
  with core_clk's partitions at 531.3 ps and the top at 517.2 ps on its own measure (R4: 572.6 and
  575.4 ps); the flat insertion has not been measured.
- Flat hold in shift at SS (`flat_timing`): -7.4 ps on 4 endpoints on R4, from `u_port_5`'s
  `gcl_wdata` outputs into the top's `u_gate_memory.write_data`. The top's scan-hold stage now holds
  paths launched in a partition to a target 15 ps higher, the gap between the views and the flat
  netlist on R4; not yet measured on a layout.
- Testbench weaknesses: the top's survivor 96 needs two steps within one SRAM read; the catches of
  the partition's survivors 92 and 95 depend on timing; the timestep phase catches the old
  forward-step fault in only about 40% of its steps. The short-reset scenario holds the reset for
  2.5 ns, below the integration minimum of 30 ns, since a table of 16 entries always finishes its
  flush within a legal reset; the flush test at a depth of 48 covers legal resets, but sign-off's
  testbench cannot set the depth.
- CI: `.ci/run` from a fresh clone of commit 74bfdf2, with HOME set to an empty folder, passed in
  1,254 s (20 min 54 s) beside the partition's placement and clock tree, against the 20 minutes that
  the requirements aim at. No release is declared, and `make signoff` has not run whole from a fresh
  clone.

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off. `make` rebuilds every result from the committed
files; each flow stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the partition's flush test, the four-state simulation, the partition through placement with its own checks and scan shift, the top placed beside it on the floorplanned partition's abstract, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci` |
| `make gds-port views-port` | the partition to its GDS and its timing views (about 4 h 20 min on 12 threads in N1, whose detailed route took 3 h 1 min) |
| `make gds-top views-top` | the top on the routed partition's views, to its GDS (about 2 h on 12 threads; R4's detailed route took 52 min) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make port-flush-test` | the partition's flush test at a table depth of 48 |
| `make signoff` | both levels built to their GDS, their hand-off views, the whole sign-off run of each level with the release bars (the partition's beside the top's build), then the own checks four at a time and their self-tests beside the routed scan shift and the four-state simulation; each step's result and wall time go to `build/signoff/steps.txt`, and it fails if any step failed. `make signoff SIGNOFF_FLAGS=--record` runs the sign-off runs without the release bars and writes `runs/signoff.csv`, as needed after a change that moves the figures. It takes about eight hours and runs outside CI. |
| `make picture` | the layout pictures in doc/images from the routed top and partition |
| `signoff run signoff/sch_port.toml` | the whole sign-off run of the partition; `signoff/sch_top.toml` for the top |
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
- [Design review](doc/design_review.rst), [verification](doc/verification.rst), [port-flush ECO scripts](eco/README.rst)
- [Run records](runs/runs.rst), with the closure history of the earlier layouts
