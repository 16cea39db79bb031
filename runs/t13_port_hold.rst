T13 after its port-hold stage: S15, S16 and a tree trial
========================================================

Run T13 (record T13) left one open item under ``sch_top:slack`` in its whole run S14: hold in shift at
FF, -1.0 ps on 2 of 20,422 endpoints, from ``req_data[97]`` and ``req_data[85]`` into
``u_intake.input_arrival[0][41]`` and ``u_intake.input_length[0][21]``. Both paths start at a top
input port and pass only the port's repeater before the register, whose cells the ECO stage had
swapped already, and the ECO stage's clock-edge step needs a launching flop. This record adds a
scripted stage for such paths, runs it on T13's routed database, and signs the result off.

Port-hold stage
---------------

``flow/sch_top/port_hold.tcl`` (new, commit 24d99f8) runs after the ECO stage as ``make
port-hold-top``, on ``5_3_eco.odb``, and the final database now comes from its output
``5_4_port_hold.odb``. It extracts the routed top, loads SS, TT and FF, and takes every endpoint under
the ECO stage's 4 ps hold target whose worst hold path starts at a top input port and ends at one of
the top's registers. The capturing register takes the next slower threshold (SLVT to LVT, LVT to
RVT), whose hold time is shorter; a swap stands only if the endpoint improves and no pin of the
register ends below the hold or setup target unless it was below already and gets no worse. As in
the ECO stage, the session only proposes the swaps, and ``flow/eco_apply.tcl`` applies them to the
routed database in a fresh session, which gives the setup verdict. No wire changes.

On T13 (8 threads, 4 min 15 s)::

    port_hold: 2 endpoints under 4.0 ps start at a port and end at a register of the top, 6 others
    port_hold: u_intake.input_arrival\[0\]\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ... hold 2.20 to 5.90 ps; its pins hold 5.90, setup 191.06 ps
    port_hold: u_intake.input_length\[0\]\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ... hold 2.39 to 6.45 ps; its pins hold 6.45, setup 194.94 ps
    port_hold: 2 registers swapped, 0 endpoints still under the target
    eco_apply: worst setup 16.75 ps, worst hold -0.12 ps after the swaps

The two swaps are the probe's of record T13. The six other endpoints under 4 ps are partition inputs
(``gcl_rdata``, ``time_now``), which the stage leaves alone, and the fresh session's -0.12 ps is on the
flow's constraints, which time both modes' budgets at once; the whole run below times each mode with
its own constraints. ``make gds-top views-top`` (13 threads) then wrote the final database, GDS and
views from the stage's output.

Whole runs S15 and S16
----------------------

S15 (``make signoff-top SIGNOFF_JOBS=9``) passed every one of its 40 slack items, and failed the 40th
only because nothing failed under the pending row ``sch_top:slack`` any more. It was stopped after
LVS (15 min), the row was removed, and S16 ran whole on the same layout at commit 403fdeb:

``make signoff-top SIGNOFF_JOBS=9`` (60 min, beside the partition's stages of ``make signoff`` from a
fresh clone)::

    PASS  slack        39 of 39 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  mutants      2 of 2 items passed, 2505 s
    PASS  drc          3 of 3 items passed, 3613 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner, ps (setup on registers and outputs, hold on registers and outputs):

==================  ========  ========  ========
mode, check         SS        TT        FF
==================  ========  ========  ========
func, setup         +20.1     +130.7    +174.9
func, hold          +24.6     +15.2     +4.6
shift, setup        +1,698.7  +2,662.0  +3,201.7
shift, hold         +10.7     +5.6      +0.28
==================  ========  ========  ========

S14 had -1.0 ps of hold at FF in shift. The two swapped registers now lead hold at SS and TT in shift
(``req_data[85]`` to ``u_intake.input_length[0][21]``: +10.7 and +5.6 ps); the worst at FF in shift is
``u_crossbar.req_deadline[113]`` into ``u_port_4/req_deadline[17]`` (+0.28 ps), which S14 did not list
among its misses. ``runs/signoff.csv`` holds S16's figures. With S12 on P11, whose layout and inputs are
unchanged (the level check passes), both levels say SIGNOFF PASS on the same commit's layouts.

Release run of the top
----------------------

``signoff run signoff/sch_top.toml --release -j 6 --out build/signoff/sch_top_release`` at commit
35bd5ea, on the same layout, beside the partition's detailed route of ``make signoff`` and a CI run
(2 h 07 min)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal S16's. Starting it beside the partition's detailed route (28 GB) ran the machine
out of memory once: the kernel killed that route, and ``make signoff``'s ``gds-port`` step failed
after 8,835 s. The partition's release run was not made.

Own checks on T13 after the stage
---------------------------------

On the views' netlists and SPEF of the final database with P11's (script of record T13, two sessions
of three threads at a time):

- ``flat_timing``: setup met everywhere (+22.5 ps at SS in func); hold met in func at SS, TT and FF
  (+24.6, +14.1, +4.2 ps) and in shift at SS and TT, missed in shift at FF by -2.2 ps on 3 endpoints
  into ``u_port_4``'s ``time_value`` registers (-4.9 ps in all), as on T13 before the stage.
- ``clock_report`` (SS): func FAIL on core_clk insertion, 614.4 ps at ``u_intake.input_egress[0][8]``
  (limit 600), skew 77.7 ps (met); the shift report passes. The stage moves no clock.
- ``hold_report`` (TT): PASS in both modes; ``cell_mix``: PASS, the top 7.70% SLVT and 6.06% hold
  buffers (352.2 of 5,809.1 um2), the partition 11.31% and 4.93%.

The flat hold miss at FF in shift is the one of record T13, on the same three endpoints; the stage
does not touch those paths. The path is ``u_time.port_time[229]`` (SDFHx1 RVT, leaf
``clkbuf_leaf_348`` RVT) through ``_37552_`` (INVx1 RVT) into ``u_port_4``'s ``time_now[37]`` and on to
its register ``time_value[37]``. On the top's own timing with the partition's FF view and the shift
constraints, the same path has +3.99 ps of hold at ``u_port_4/time_now[37]`` (probe on the final
database; 59 ``time_now`` pins of the eight partitions are under 8 ps there, the lowest 3.99 to 5.17
ps). Flat it has -2.2 ps: the view, with the 1.08 derate on its hold checks, asks about 6 ps less of
this input than the flat path does. Every cell of the path on the top is RVT already, so no threshold
swap reaches it; what would is a delay cell on the top's side, which the router refused three times
on T12 (record T12), or a larger hold margin on the partitions' time inputs in the global-route
repair.

Tree trial: inner buffers at their loads' centre
------------------------------------------------

The flat core_clk insertion (614.4 ps at ``u_intake.input_egress[0][8]``, limit 600) comes from one hop:
``clkbuf_6_9_0_top_core_clk`` stands 57 um south of all six of its leaf buffers, which spread 126 um
east to west, and the hop to its leaf and split leaf takes 72 ps at SS on the extraction (541.6 to
613.8 ps; probe on the final database, views' SS SPEF, func) where other branches take about 25 ps.
A trial of the tree stage moved every inner buffer of the top's trees with two or more buffer loads to
the centre of its loads' bounding box, from the leaves' parents up (repeaters and the roots stayed):
53 of 86 buffers moved, 22 to 71 um. It ran in a separate work tree on T13's placement, 4 threads,
8.5 min. On the corrected placement estimate (func, SS, the top's registers, absolute arrival from the
clock port; both trees measured by the same probe):

=========  ==========================================  ==========================================
clock      T13's tree: min / mean / p99 / max, ps      trial: min / mean / p99 / max, ps
=========  ==========================================  ==========================================
core_clk   603.2 / 645.5 / 705.0 / 709.8               601.5 / 646.7 / 738.2 / 753.3
ring_clk   550.9 / 565.2 / 574.8 / 639.6               543.3 / 548.1 / 551.3 / 669.7
=========  ==========================================  ==========================================

After its repairs the trial's tree stage read setup -11.35 ps (T13's +2.73 ps), on ``gnt_ready``.
The latest core_clk registers (``u_time.ns_low_late`` and ``ns_middle_late``) came 43 ps later: the
moves lengthened the single-load wires above the moved buffers, and ``clkbuf_6_9_0`` itself did not
move, since the centre of its loads' box lies within 20 um of it (its loads spread north and south as
well). The trial was taken out; it did not go on to the global route. The estimate's own spread
(106 ps on T13's tree against 77.7 ps flat on its extraction) also puts the latest registers at
``u_time`` where the extraction puts them at ``u_intake``, so a tree change can only be judged after
the detailed route, about 1 h 45 min a trial.

Open
----

- Flat: hold at FF in shift, -2.2 ps on 3 endpoints into ``u_port_4``'s ``time_now`` inputs; core_clk
  insertion 614.4 ps (limit 600). Both are in ``signoff/pending`` with their attempts.
