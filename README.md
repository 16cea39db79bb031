# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

![Placed top level with the eight partitions along the south edge](doc/images/sch_top_place.png)

![Routed partition](doc/images/sch_port_routed.png)

The design is **not signed off**. The partition is routed with no marker from the router, has a GDS
and its hand-off views, and has had one whole sign-off run (S1), which fails on the items listed
below. Its ECO (port buffers, slew and hold on extracted parasitics) is scripted, but its detailed
route did not converge (run P5), so the partition's hold, slew and port-buffer misses stand. The top is placed on the routed partition's views
and has its clock trees and global route (run T2); its detailed route, GDS and sign-off run are
open. The RTL is frozen at commit 56e7283.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 56e7283; the records are in
[runs/](runs/runs.rst). Figures of the top come from placement or global-route parasitics, and are
estimates until it is routed and extracted.

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition: setup met in both modes at SS, TT and FF, worst +1.6 ps (sign-off); top: -37.1 ps at global route (estimate) | S1, T2 |
| hold at SS, TT and FF in both modes | met | partition before the ECO: -13.0 ps at FF, -5.2 ps at TT, -25.9 ps in shift at SS (sign-off); the ECO's repair reached +12 ps on its own extraction, but its detailed route did not converge (open) | S1, P5 |
| request to grant without contention | at most 12 cycles | 11 cycles | S1 (bench workload) |
| line rate with every queue backlogged | at least 99% | 99.36 % | S1 (bench workload) |
| line and branch coverage | at least 90% | partition 96.4% / 95.6%, top 96.8% / 95.6% | signoff coverage |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 15 of 20 | S1 |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | signoff mutants |
| no unknown control output after reset | four-state simulation | none in 2,599 checked cycles | make xcheck |
| scan shift through every chain | every chain | 32 of 32 on the routed partition (S1 layout); 274 of 274 on the placed top of run T1 | make scan-sim-port, scan-sim-top |
| DRC | no class beyond a stock block's | partition: 4 markers of M5.S.1 at the south edge (open) | S1 |
| LVS, routing, grid, placement | clean | partition clean | S1 |
| insertion delay | at most 600 ps per domain | partition alone 466 ps from its pin (sign-off's clock latency, SS); across the hierarchy about 527 ps for core_clk and 462 ps for ring_clk at SS on the placement estimate, not measured on a routed top (open) | S1, T2 |
| skew | at most 100 ps | partition alone 46 ps, port skew 27 ps; not measured flat across the hierarchy (open) | S1 |
| hold buffers | under 8% of cell area per level | partition 0.9% before the ECO and about 6% after it; top 11.6% at global route (open) | own check cell_mix, P5, T2 |
| SLVT share | at most 25% of cells | partition 10.7% routed, top 5.7% at global route | own check cell_mix, P5, T2 |
| static IR drop | at most 3% per rail (1% inside the partition) | partition 0.22% (1.5 mV); top not run | S1 |
| partition utilization, shape | 58%, 1:2 | 57.7%, 91.6 x 183.6 um core (2.0:1) | check_floorplan |
| outline, channels | about 3:1, at most 12 um | 835.7 x 278.6 um (3.0:1), channels 11.0 um | check_floorplan |
| cells per partition (estimate) | about 26,000 | 67,338 synthesized | S1 |
| cells of the top (estimate) | about 17,000 | 29,519 with 20 macros, synthesized | T1 |

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator,
Icarus Verilog 13, KLayout, Python 3, and `signoff`, the command that judges the design. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its own checks and scan shift, `signoff --early` on both levels, and the floorplan and scan check |
| `make gds-port views-port` | the partition to its GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF), each stage rerun only when its inputs change |
| `make gds-top` | the top on the routed partition's views, to its GDS |
| `signoff run signoff/sch_port.toml` | the whole sign-off run of the partition; `sch_top.toml` for the top |
| `make xcheck`, `make scan-sim-port`, `make own-checks` | the own checks: four-state simulation, scan shift, and flat timing, clock trees, cell mix and the TT hold report |
| `python3 model/make_cases.py` | regenerates the directed test cases and their expected events |

## Closed and open

Closed: the specification and interface, the reference model, the full RTL of both levels (frozen),
the self-checking testbench with twelve runs, coverage above 90% at both levels, the four-state
simulation, scan shift through every chain, the partition routed with its GDS and views, and CI.

Open, with the items in `signoff/pending`: the partition's hold at FF and TT, slew and port buffers
until the ECO is routed and signed off, four M5 spacing markers at the partition's south pins, the top's
detailed route, GDS and sign-off run, flat timing and the clock-tree figures across the hierarchy,
the top's clock insertion and hold-buffer area, and the partition's mutant bar (25 of 30). `make ci` from an empty build takes about 100
minutes, most of it in the mutant runs and the placement of both levels.

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst)
