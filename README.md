# Pennywort-SCH

Pennywort-SCH is the egress credit scheduler of an eight-port 10 Gb/s TSN switch. It holds the head
frame of every virtual output queue, shapes each traffic class with a credit-based shaper, opens and
closes class gates from a timed gate list, and grants one frame at a time to each egress port. It is
built in the ASAP7 kit for an 800 MHz core clock as two levels: the port partition `sch_port`, hardened
once and placed eight times, and the top `sch_top` with request intake, stream lookup, the request
crossbar, the twelve SRAMs and the switch-time counter.

![Placed top level with the eight partitions along the south edge](doc/images/sch_top_place.png)

The design is **not signed off**. Both levels are placed at full size on their designed floorplans;
clock trees, routing, GDS and the sign-off runs are open.

## Targets and results

Figures come from runs P3 and P4 on the RTL of commit d1e6cf3 and the testbench at that commit; the run that made each figure is
named in [runs/](runs/runs.rst).

| target | specification | result | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with OCV | 1.25 ns | partition -6.7 ps, top +8.6 ps (bound for the trial netlist -62 ps) | P4 (placed, ideal clocks) |
| request to grant without contention | at most 12 cycles | 11 cycles | bench workload |
| line rate with every queue backlogged | at least 99% | 99.46 % | bench workload |
| no port grants more than once in two cycles | always | asserted in every run | bench |
| mutants caught (partition) | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 | signoff mutants |
| mutants caught (top) | 26 of 30, 14 of 20 in control logic | 20 of 30, 9 of 20 (open) | signoff mutants |
| partition utilization, shape | 58%, 1:2 | 57.7%, 91.6 x 183.6 um core (2.0:1) | check_floorplan |
| outline, channels | about 3:1, at most 12 um | 835.7 x 278.6 um (3.0:1), channels 11.0 um | check_floorplan |
| scan chains | at most 400 flops, 100 MHz shift | 32 per partition, longest 350; 18 at the top, longest 336; shift not yet timed | check_floorplan |
| SLVT share | at most 25% of cells | partition 10.3%, top 6.9% | P3 |
| hold at SS, TT and FF in both modes | met | not run (no clock tree yet) | open |
| hold buffers | under 8% of cell area per level | not run | open |
| insertion delay | at most 600 ps per domain | not run | open |
| skew | at most 100 ps | not run | open |
| static IR drop | at most 3% per rail | not run | open |
| cells per partition (estimate) | about 26,000 | 67,019 synthesized | P3 |
| cells of the top (estimate) | about 17,000 | 29,465 with 20 macros, synthesized | P3 |

## Using the repository

The tools come with the machine: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Python 3,
and `signoff`, the command that judges the design. Only a SIGNOFF PASS from `signoff` counts as signed
off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks at both levels, the partition through placement with its own checks, `signoff --early` on both levels, and the floorplan and scan check |
| `make place-port`, `make place-top` | the flow through placement of each level; each stage reruns only when its inputs change |
| `python3 model/make_cases.py` | regenerates the directed test cases and their expected events |
| `signoff run signoff/sch_top.toml --only bench` | the testbench on the RTL |

## Closed and open

Closed: the specification and interface, the reference model, the full RTL of both levels, the
self-checking testbench with twelve runs that pass, both levels placed on their floorplans with placed
slow-corner timing within the trial-netlist bound of -62 ps, and CI.

Open: the top's mutant bar, scan shift simulation, clock trees, routing, GDS and the hand-off views,
the whole sign-off runs, hold closure, coverage, and the items in `signoff/pending`. `make ci` from an
empty build takes about 100 minutes, most of it in the mutant runs and the placement of both levels. The partition is 2.6 times the
requirements' cell estimate; see the floorplan chapter.

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst), [floorplan and budgets](doc/floorplan.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst)
- [Run records](runs/runs.rst)
