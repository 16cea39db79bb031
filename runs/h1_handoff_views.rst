H1: hand-off views and the TT hold report on P6 and T3
======================================================

``make handoff`` was run on the final databases of the routed partition (run P6) and the routed top
(run T3), copied into an empty build folder, through its stages (``run-views-port``,
``run-sdc-port``, ``run-views-top``, ``run-sdc-top``, ``run-handoff-port``, ``run-handoff-top``) on
three threads. T3 was built on the views of the partition of run P5, so this pair is a test of the
targets and no release. The views are those of this repository's flow constraints, which changed for
run P7, so the partition's Liberty differs from the views that run P6 wrote in its data arcs, while its
clock tree arcs and LEF are the same.

==========================  ==================  ==================
step                        sch_port            sch_top
==========================  ==================  ==================
views, three sessions       6 min               4.5 min
constraints, six sessions   7 min               7.5 min
hand-off folder             2 s                 2 s
==========================  ==================  ==================

The first netlists kept every fill, decap and tap cell (12.1 MB for the partition, 13.2 MB for the
top), because ``write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}]`` matched nothing: these
cells have no Liberty view::

    [WARNING STA-0354] cell 'FILLER*' not found.
    [WARNING STA-0354] cell 'DECAP*' not found.

The views script now names them by their LEF masters, and the netlists are 8.9 MB and 4.6 MB. The
three SPEF files of each level are one extraction, identical but for the date line. The constraint
files name a reference register for each port budget. On the partition they pick other registers than
sign-off's own effective constraints of run S3 (``u_candidate.guard_time[25]`` against
``u_ogt.g_entry[5].deadline[14]`` for the core_clk pins at SS), since sign-off extracts the layout
itself. Both stand for the mean arrival.

Cell mix on the partition's netlist, read with the kit's LEF, gives the same figures as its database
(74,365 cells, 7,489 hold buffers, 546.0 of 10,639.6 um2, 5.13%), and so does the top's (6,096 hold
buffers, 620.6 of 5,472.9 um2, 11.34%).

TT hold report
--------------

``make hold-report`` on the final databases (netlist, SPEF and database of each level) took 23 min 25 s
on three threads, most of it in loading 1,457,571 instances twice (592 s and 424 s), and failed with
status 1::

    HOLD REPORT FAIL
      sch_port: hold -84.6 ps in shift mode at u_port_6/u_request_input.answer_class[0]$_DFF_P_/D, 172 endpoints below zero
      sch_top: hold -65.9 ps in func mode at gnt_data[111], 88 endpoints below zero
      sch_top: hold -102.7 ps in shift mode at gnt_data[111], 186 endpoints below zero
      sch_top: hold buffers are 11.34% of the cell area, limit under 8.0%

========  ======  ============  ======================================================  ============
level     mode    worst ps      worst endpoint                                          hold buffers
========  ======  ============  ======================================================  ============
sch_port  func    +4.6          ``u_port_0/u_request_input.answer_class[2]$_DFF_P_/D``  5.13%
sch_port  shift   -84.6 (172)   ``u_port_6/u_request_input.answer_class[0]$_DFF_P_/D``
sch_top   func    -65.9 (88)    ``gnt_data[111]``                                       11.34%
sch_top   shift   -102.7 (186)  ``gnt_data[111]``
========  ======  ============  ======================================================  ============

The count of endpoints below zero is in brackets.

Inside the partitions func hold is met at TT on every clock (core_clk +4.6 ps, port_clk +19.7 ps,
ring_clk +17.1 ps). The shift miss lies on request inputs from the top's scan-clocked registers, whose
tree was balanced to the partition of run P5. The top misses on its grant outputs in both modes and on
five ring outputs in func (-11.9 ps at ``ring_out_done``).

``make hold-report-self-test`` on the same inputs took 26 min 49 s with a peak of 10.8 GB. It read
``u_port_5``'s parasitics with every capacitance fifty times its value and added hold buffers to a copy
of the partition's database, and the report failed on both, so the self-test passed::

    sch_port  func   all             -2988.3       2004  u_port_5/u_control.u_gcl_arbiter.return_data[25]$_SDFF_PN0_/D
    sch_port  shift  all             -3347.7       8006  u_port_5/u_head_table.g_slot[41].deadline[12]$_DFF_P_/SE
    planted: sch_port has 22462 cells swapped to SLVT and 13136 hold buffers added
    sch_port         20625       1503.6        11597.2    12.97
    SELF-TEST PASS: the slow copy u_port_5 and the doctored partition database fail the hold report


``make hold-report HANDOFF=build/handoff`` on the hand-off views loaded 633,505 instances (the
netlists hold no physical cells) in 512 s and gave the same func figures as the final databases, figure
for figure. Its shift session was stopped at 9.9 GB, the memory limit of this run beside other jobs on
the machine, and the report failed as it must for a run that gives no figures::

    HOLD REPORT FAIL: sta -no_init -no_splash -threads 3 -exit .../scripts/flat_timing.tcl ended without its figures and verdict

The shift figures of the hand-off views are therefore not measured here. Cell mix on the hand-off
netlists gives the figures above. Each mode's TT constraints of the partition, read alone in OpenSTA
with its hand-off netlist and TT SPEF, leave ``check_setup`` silent and give setup +250.0 ps and hold
+14.4 ps in func, setup +456.4 ps and hold -19.6 ps in shift (run S3 had -10.1 ps in shift at TT on
this layout, with sign-off's extraction).


Not run: a build of both levels from an empty folder through ``make handoff`` (the partition's detailed
route alone took 1 h 52 min in run P6), and ``make signoff``, which was checked with ``make -n signoff``
only.
