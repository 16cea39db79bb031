# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

<img src="doc/images/sch_top_routed.png" width="560" alt="Routed top with the routed partition in its eight outlines">

The picture is the routed top of run R4 with the routed partition of run R3 drawn into its eight
outlines (`make picture`), both on the RTL of commit 12d3b3e. The partition alone is in
[doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

## Status

**Both levels say SIGNOFF PASS on the current RTL. Two of the project's own checks still fail, so
the design is not signed off.** Commit 12d3b3e repairs five faults of the partition's RTL: status
words lost while rejects kept the event queue busy, grants from a candidate checked before a time
step, `GRANT_LEAD_NS` writes that did not void the look-ahead results, a shaped class's credit lost
between a grant and its next head, and a forward step that ended the drain wait's grant lead at
once. The testbench has a directed phase for each, which fails on the RTL before the repair and
passes after it (verification chapter, Runs).

The partition, placed at a density of 0.60, routed clean (record R3). The top was built on its
views and routed clean in 7 iterations (record R4). Two stages were added on the way. The clock
balance's apply now leaves a setup miss of down to -15 ps to the ECO stage (commit 01c88b3). A
scan-hold stage moves the east partitions' scan_clk earlier, because sign-off's shift mode, read at
all three corners, found hold at FF missed by 4.8 ps on scan inputs into `u_port_4` to `u_port_7`
(commit 3d1f75a). Sign-off run S18 gives SIGNOFF PASS for sch_port (27 checks, at commit 94932ec)
and for sch_top (29 checks, at commit 3d1f75a, whose partition inputs are the same). The routed
scan shift passes through every chain of both levels.

Open are two own checks on the flat netlist, both on S18's layout. Hold in shift at SS misses by
7.4 ps on 4 endpoints, from `u_port_5`'s `gcl_wdata` outputs into the top's `u_gate_memory`. The
core_clk insertion delay is 648.7 ps against a limit of 600 ps (`signoff/pending`).

## Targets and results

The records are in [runs/](runs/runs.rst). Layout figures come from R3 (partition) and R4 (top) on
the RTL of commit 12d3b3e, with their sign-off run S18 and the own checks on S18's layout netlists
and parasitics. "Flat" means with the partition in its eight places. Functional figures come from
the testbench of commit 70a2982, which adds the scenarios that catch four more mutants (verification
chapter, Mutants), as measured by CI from a fresh clone of commit 3a7525a. S18's own function runs
used the testbench before them.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition +33.4 ps, top +7.2 ps at worst over SS, TT and FF in both modes; flat +6.1 ps | S18, own check flat_timing |
| hold at SS, TT and FF in both modes | met | partition +3.7 ps, top +4.2 ps; flat -7.4 ps at SS in shift on 4 endpoints (open), every other mode and corner met (+4.0 ps at worst) | S18, own check flat_timing |
| request to grant without contention | at most 12 cycles | 11 cycles | bench workload (S18, CI) |
| line rate with every queue backlogged, at the default `GRANT_LEAD_NS` (with 64-byte frames, at least 99% up to a lead of 400 ns) | at least 99% | 99.41% | bench workload (S18, CI) |
| line and branch coverage | at least 90% | partition 97.5% / 96.1%, top 97.6% / 96.0% | signoff coverage (CI) |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff mutants (CI) |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff mutants (CI) |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles, its self-test catching a planted fault | make xcheck (after S18) |
| scan shift through every chain | every chain | 32 partition chains of 167 to 351 flops and the top's 274 chains (with the partitions' netlists) shift exactly their length; each self-test reports its broken chain alone | make scan-sim-routed (R4) |
| DRC | no class beyond a stock block's | none at either level | S18 |
| LVS | clean | clean at both levels | S18 |
| routing, grid, placement | clean | clean at both levels | S18 |
| slew, capacitance | within the limits | met at both levels | S18 |
| insertion delay | at most 600 ps per domain | partition core_clk 278.6 to 318.2 ps from its pin at SS (R3); flat core_clk 648.7 ps at the top's `u_gate_memory.address[0][16]` (open), ring_clk 507.7 ps, port_clk 223.5 ps, scan_clk 828.5 ps in shift | R3 record, own check clock_report |
| skew | at most 100 ps | flat: core_clk 70.4 ps, ring_clk 61.4 ps, port_clk 19.4 ps, scan_clk 88.2 ps | own check clock_report |
| hold buffers | under 8% of cell area per level | partition 6.12%, top 6.04% | own check cell_mix |
| SLVT share | at most 25% of cells | partition 11.05%, top 7.66% | own check cell_mix |
| static IR drop | at most 3% per rail (1% inside the partition) | partition 0.35%, top 0.95% | S18 |
| partition utilization, shape | 58%, 1:2 | 57.7%, 91.6 x 183.6 um core (2.0:1) | check_floorplan (CI) |
| outline, channels | about 3:1, at most 12 um | 835.7 x 278.6 um (3.0:1), channels 11.0 um | check_floorplan (CI) |
| cells per partition (estimate) | about 26,000 | 67,174 synthesized, 75,804 placed | S18 |
| cells of the top (estimate) | about 17,000 | 29,499 with 20 macros synthesized, 38,557 placed | S18 |

## Closed and open

Closed: the specification and interface with the rules of the repaired RTL, the reference model,
the RTL of both levels at commit 12d3b3e, the self-checking testbench with twelve runs and the five
directed phases of the repairs, coverage above 90% and the mutant bars at both levels, the layout
of both levels on the current RTL with SIGNOFF PASS at each (S18), the routed scan shift, the
hand-off views (`make handoff`), the four-state simulation, and CI.

Open, with the items in `signoff/pending`:

- Flat hold in shift at SS (`flat_timing`): -7.4 ps on 4 endpoints, worst from
  `u_port_5/u_control.u_gcl_arbiter.gcl_wdata[2]` into the top's `u_gate_memory.write_data[1][36]`.
  The scan-hold stage made the east partitions' scan_clk earlier and judged its swaps on the
  partition's views, which read this path about 15 ps better than flat. The flat shift at FF, the
  earlier layout's miss, is met now (+4.0 ps).
- core_clk insertion, flat (`insertion_core_clk`): 648.7 ps at the top's
  `u_gate_memory.address[0][16]` against 600 ps (skew 70.4 ps, met). The partition of R3 puts its
  registers a little later than P11 did, and the top is balanced to them. Not yet traced to a leaf.
- Testbench weaknesses: the top's survivor 96 (bit 1 of the gate engine's epoch stuck at 1 at a
  step) needs two steps within one SRAM read, which no case has (verification chapter, Mutants),
  the timestep phase's forward-step check caught the old fault in only about 40% of its steps, and
  the partition-alone forms of the repaired faults (a 48-entry table, a step after a core reset) are
  not run, since the testbench always holds the top. The new catches of the partition's survivors
  92 and 95 depend on timing: about one status word in three is read late, and only one round of
  the table phase lands a late read in entry 2; the lost gate-list word shows about once in eight
  list cycles.
- CI: `.ci/run` from a fresh clone of commit 3a7525a, with HOME set to an empty folder, passed in
  1,384 s (23 min) beside the own checks' self-tests, against the 20 minutes that the requirements aim
  at. The twelve runs take about 35 s together, and the mutant runs at both levels set CI's length.
- No release is declared. `make signoff` has not run whole and uninterrupted from a fresh clone
  on this RTL. S18 is a composite of one `make signoff` (stopped in the top's balance stage) and the
  top's remaining steps after commits 01c88b3 and 3d1f75a (record R4).

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off. `make` rebuilds every result from the committed
files; each flow stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its own checks and scan shift, the top placed beside it on the floorplanned partition's abstract, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci` |
| `make gds-port views-port` | the partition to its GDS and its timing views (about 4 h on 12 threads; R3's detailed route alone took 2 h 27 min) |
| `make gds-top views-top` | the top on the routed partition's views, to its GDS (about 2 h on 12 threads; R4's detailed route took 52 min) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (below) |
| `make signoff` | both levels rebuilt to their GDS, their hand-off views, the whole sign-off run of each level with the release bars (the partition's beside the top's build), then the own checks four at a time and their self-tests beside the routed scan shift and the four-state simulation; each step's result and wall time go to `build/signoff/steps.txt`, and it fails if any step failed. `make signoff SIGNOFF_FLAGS=--record` runs the sign-off runs without the release bars and writes `runs/signoff.csv`, as needed after a change that moves the figures. It takes about eight hours and runs outside CI. |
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
