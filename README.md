# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

<img src="doc/images/sch_top_routed.png" width="560" alt="Routed top with the routed partition in its eight outlines">

The picture is the routed top of run R4 with the routed partition of run R3 drawn into its eight
outlines (`make picture`), the frozen layouts on which the port-flush ECO (record E1) was made. The
partition alone is in [doc/images/sch_port_routed.png](doc/images/sch_port_routed.png).

## Status

**The delivered design is the frozen layout of both levels with the port-flush ECO, which is not
laid out in full yet, so the design is not signed off.** A port reset shorter than one core cycle
per outstanding-grant entry left entries in the table: the flush ended when the port came up again.
The ECO keeps the flush running until the table is empty, and the drain wait starts only then
(specification, Resets). rtl/ and tb/ hold the frozen design, from which `make` builds the frozen
layouts R3 (partition) and R4 (top); the ECO's RTL and test changes are patches in eco/port_flush/,
applied to a copy of the sources (doc/eco.rst, record E1).

The ECO's sources pass the testbench at both levels, the mutant bars (a new short-reset scenario
catches the one new survivor) and the partition's flush test at a table depth of 48, which fails
on the frozen RTL in five of its seven rounds. The partition's patch (10 cells, 28 nets) is proved
equal to the patched RTL's synthesis by sign-off's equivalence check on its netlist. Its layout is
open: on the frozen database the router reads about 700 false spacing markers between clock nets
and the rails in every pass, and its iterations rip up frozen nets near them, so the patched route
still ends with 45 markers after its second pass (record E1). The top's part of the ECO, two balance buffers out and the
core_clk trunk back to SLVT, is scripted and estimated flat at 603.0 ps of core_clk insertion (the
frozen layout: 648.7 ps), but not routed. Neither ECO level has a sign-off run yet.

The frozen layouts R3 and R4 say SIGNOFF PASS at both levels (S18), and the figures below are
theirs unless marked.

## Targets and results

The records are in [runs/](runs/runs.rst). Layout figures come from R3 (partition) and R4 (top),
the frozen layouts, with their sign-off run S18 and the own checks on S18's layout netlists and
parasitics. "Flat" means with the partition in its eight places. Functional figures are those of the
ECO's sources, from CI on a fresh clone of commit fa1c759 (record E1).

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition +33.4 ps, top +7.2 ps at worst over SS, TT and FF in both modes; flat +6.1 ps | S18, own check flat_timing |
| hold at SS, TT and FF in both modes | met | partition +3.7 ps, top +4.2 ps; flat -7.4 ps at SS in shift on 4 endpoints (open), every other mode and corner met (+4.0 ps at worst) | S18, own check flat_timing |
| request to grant without contention | at most 12 cycles | 11 cycles | bench workload (S18, CI) |
| line rate with every queue backlogged, at the default `GRANT_LEAD_NS` (with 64-byte frames, at least 99% up to a lead of 400 ns) | at least 99% | 99.41% | bench workload (S18, CI) |
| line and branch coverage | at least 90% | on the ECO's sources: partition 97.5% / 96.2%, top 97.6% / 96.1% | signoff coverage (CI, fresh clone of fa1c759) |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 on the ECO's sources | signoff mutants (E1, CI) |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 on the ECO's sources | signoff mutants (E1, CI) |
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

Closed: the specification and interface with the ECO's flush rule, the reference model, the frozen
RTL of both levels and its layouts with SIGNOFF PASS at each (S18), the port-flush ECO's RTL and test
patches, the partition's flush test and the testbench's short-reset scenario (both failing on the
frozen RTL), the mutant bars on the ECO's sources at both levels, the equivalence of the
partition's patched netlist with the patched RTL's synthesis, the routed scan shift and hand-off
views of the frozen levels, the four-state simulation, and CI.

Open, with the items in `signoff/pending`:

- The ECO's layouts (record E1). `make port-eco` stops in its second routing pass: 64 router markers
  after the first pass and 45 after the second, none on the ECO's nets, on frozen nets that the
  router ripped up near its false markers between clock nets and the rails. The first routed try,
  without the flush buffers that the patch now has, missed setup at SS by 55.8 ps. The top's part
  is not routed. Neither ECO level has a sign-off run (`make signoff` signs off the ECO's levels), and the
  own checks have not run on them.
- core_clk insertion, flat (`insertion_core_clk`): 648.7 ps on the frozen layout at the top's
  `u_gate_memory.address[0][16]` against 600 ps (skew 70.4 ps, met). Threshold swaps cannot reach
  the bound, since the top's latest register has an all-SLVT clock path. The top's ECO is estimated
  flat at 603.0 ps (the top 532.6 to 603.0 ps, the partitions 554.3 to 601.1 ps), still over 600 ps.
- Flat hold in shift at SS (`flat_timing`): -7.4 ps on 4 endpoints on the frozen layout, from
  `u_port_5`'s `gcl_wdata` outputs into the top's `u_gate_memory.write_data`. The top's ECO gives back
  the scan-hold stage's trunk-head swap, which the flat search found; estimated +1.9 ps at SS and
  +0.7 ps at FF, with func at FF at +2.0 ps, on the frozen layout's parasitics.
- Testbench weaknesses: the top's survivor 96 needs two steps within one SRAM read; the catches of
  the partition's survivors 92 and 95 depend on timing; the timestep phase catches the old
  forward-step fault in only about 40% of its steps. The short-reset scenario holds the reset for
  2.5 ns, below the integration minimum of 30 ns, since a table of 16 entries always finishes its
  flush within a legal reset; the flush test at a depth of 48 covers legal resets, but sign-off's
  testbench cannot set the depth.
- CI: `.ci/run` from a fresh clone of commit fa1c759, with HOME set to an empty folder, passed in
  2,158 s (36 min) beside the ECO's 12-thread detailed route, against the 20 minutes that the
  requirements aim at (1,384 s unloaded in the last session, before the ECO's runs were added). No release is declared, and `make signoff` has not run whole from a
  fresh clone.

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off. `make` rebuilds every result from the committed
files; each flow stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels on the ECO's sources, the frozen sources' testbench, the partition's flush test, the four-state simulation on the ECO's sources, the partition through placement with its own checks and scan shift, the top placed beside it on the floorplanned partition's abstract, `signoff --early` on both levels, and the floorplan and scan check; `.ci/run` runs it as `make -k -j 12 --output-sync=target ci` |
| `make gds-port views-port` | the partition to its GDS and its timing views (about 4 h on 12 threads; R3's detailed route alone took 2 h 27 min) |
| `make gds-top views-top` | the top on the routed partition's views, to its GDS (about 2 h on 12 threads; R4's detailed route took 52 min) |
| `make handoff` | the hand-off views of the frozen levels in `build/handoff/` (below) |
| `make port-eco top-eco handoff-eco` | the port-flush ECO on the frozen final databases of both levels (doc/eco.rst), and its hand-off views in `build/handoff/` |
| `make port-flush-test` | the partition's flush test at a table depth of 48, on the ECO's sources |
| `make signoff` | both frozen levels and the ECO rebuilt to their GDS, their hand-off views, the whole sign-off run of each level with the release bars (the partition's beside the top's build), then the own checks four at a time and their self-tests beside the routed scan shift and the four-state simulation; each step's result and wall time go to `build/signoff/steps.txt`, and it fails if any step failed. `make signoff SIGNOFF_FLAGS=--record` runs the sign-off runs without the release bars and writes `runs/signoff.csv`, as needed after a change that moves the figures. It takes about eight hours and runs outside CI. |
| `make picture` | the layout pictures in doc/images from the routed top and partition |
| `signoff run signoff/sch_port_eco.toml` | the whole sign-off run of the ECO's partition; `sch_top_eco.toml` for its top, `sch_port.toml` and `sch_top.toml` for the frozen levels |
| `make xcheck`, `make scan-sim-routed`, `make own-checks` | the own checks: four-state simulation, scan shift through every chain of both routed levels (with its self-test), and flat timing, clock trees, cell mix and the TT hold report |
| `python3 model/make_cases.py` | regenerates the directed test cases and their expected events |

## Hand-off views

`make handoff-eco` writes the views of each level from the ECO's final database into
`build/handoff/LEVEL/`, LEVEL being `sch_port` or `sch_top`; `make handoff` writes the frozen levels'
views there instead. The integration notes give their corners, how they were written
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
