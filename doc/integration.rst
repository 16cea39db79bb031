Integration notes
=================

Pennywort-SCH is delivered as the hardened top ``sch_top`` with its eight partitions ``u_port_0`` to
``u_port_7`` and twelve SRAMs inside. Chip integration sees only the top's ports, which the Interface
chapter lists with their fields.

The layouts of both levels are built by ``make`` from the RTL in this repository, whose port reset
flushes the outstanding-grant table until it is empty (specification, Resets). The run records give
each run's figures and misses, and the README says which layouts are finished and signed off.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases and gathers them, with a
SHA-256 list, in ``build/handoff/sch_port/`` and ``build/handoff/sch_top/``. Every file is rebuilt from
the committed sources by ``make``, and each step reruns only when its inputs change. Nothing built is
committed.

=============  ========================================  ============================================
view           file in build/handoff/LEVEL/              notes
=============  ========================================  ============================================
layout         ``LEVEL.gds``                             the top's holds the routed partition in its
                                                         eight places; the SRAM cells are empty
abstract       ``LEVEL.lef``                             pins and blockages, occupied layers bloated
netlist        ``LEVEL.v``                               without fill, decap and tap cells
timing model   ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,       one corner per session; clock latency in
               ``LEVEL_ff.lib``                          ``min_clock_tree_path`` and
                                                         ``max_clock_tree_path`` arcs
parasitics     ``LEVEL_ss.spef``, ``LEVEL_tt.spef``,     one extraction under each corner's name
               ``LEVEL_ff.spef``
constraints    ``LEVEL.func_ss.sdc`` to                  both modes at each corner, budgets resolved
               ``LEVEL.shift_ff.sdc``                    (see below)
checksums      ``SHA256SUMS``                            SHA-256 of every file above
=============  ========================================  ============================================

The corners are those of the kit's standard cells: SS, TT and FF. The timing models are written with
the flow constraints of each level, which time both modes together with the test pins free, and
without a driving cell on the clock pins, because ``write_timing_model`` would add that cell's delay to
every arc. Each model is written in a session with one corner loaded, since with several corners every
model gets the slow clock-to-output. The model is timed on the level's extraction, which the session
reads back before writing it. The model carries no on-chip-variation derate on the paths inside the
level, so a parent that times the partition by its model derates the partition's hold checks by 1.08
(``constraints/sch_top.func.sdc`` and ``sch_top.shift.sdc``). Flat timing across both levels remains
the reference for paths that cross the boundary.

The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction
under each corner's name. Corner differences come from the cells alone.

The constraint files are the level's functional and shift constraints (``constraints/LEVEL.func.sdc``
and ``constraints/LEVEL.shift.sdc``) as sign-off reads them, written back by ``write_sdc`` after the
level's extraction. Times are in picoseconds, as in the kit's Liberty. The source files measure each
port budget from the mean clock arrival at the level's registers when they are read, and the written
files give that mean as a ``-reference_pin`` on one register, so they need nothing beyond OpenSTA.
Sign-off's own extraction can pick another register of the same mean latency.

The timing views of the partition are also written to ``build/sch_port/views/``, where the top's flow
and sign-off configuration read them.

Pins, clocks and budgets
------------------------

Port budgets count from the mean clock arrival at the level's port registers, at each corner. The
partition's pins and budgets are given in the Floorplan chapter (sections Pins and Timing budgets).

==============  ======================================  ===========  ===================  ==========
edge            top ports                               clock        functional budget    shift
==============  ======================================  ===========  ===================  ==========
north, lane N   ``req_data[64N+63:64N]``                core_clk     812 ps in, 30 ps     4,500 ps
                                                                     minimum
north, lane N   ``gnt_data[16N+15:16N]``                core_clk     812 ps out, 0 ps     4,500 ps
                                                                     minimum
north, centre   ``gnt_ready``                           core_clk     812 ps out           4,500 ps
north, centre   ``core_clk``, ``ring_clk``,             clocks       none                 none
                ``scan_clk``
north, centre   ``core_rst_n``, ``ring_rst_n``          none         release within       held high
                                                                     1,250 ps
north, centre   ``test_mode``                           none         held low             held high
north, centre   ``scan_en``, ``scan_in[273:256]``,      scan_clk     held low; chain      4,500 ps
                ``scan_out[273:256]``                                pins 5,500 ps
west            ``time_rate``, ``time_step``,           core_clk     560 ps in, 30 ps     4,500 ps
                ``time_step_value``                                  minimum
west            ``ring_in_*``, ``ring_out_*``           ring_clk     4,500 ps in and      4,500 ps
                                                                     out, 30 ps minimum
south, port N   ``mac_status_*`` of port N              port_clk[N]  2,500 ps in, 30 ps   4,500 ps
                                                                     minimum
south, port N   ``mac_hold[N]``                         port_clk[N]  2,500 ps out         4,500 ps
south, port N   ``port_clk[N]``, ``port_rst_n[N]``      clock,       none; release        none,
                                                        none         within 1,250 ps      held high
south, port N   ``scan_in[32N+31:32N]``,                scan_clk     chain pins 5,500 ps  4,500 ps
                ``scan_out[32N+31:32N]``
==============  ======================================  ===========  ===================  ==========

Port N's south pins lie below partition N, and request and grant lane N above it. In both modes the
constraints drive every input from a ``BUFx2`` and load every output with 4 fF. In shift, every
functional pin takes the tester's budget on ``scan_clk``. The raw resets and the chain pins in
functional mode are bounded by ``set_max_delay`` and have no hold check, since they reach only
synchronizers or scan data pins.

The clocks are asynchronous to one another, and chip-level timing treats them so. Every crossing
inside the design goes through a synchronizer, a Gray-coded FIFO pointer or a held handshake, and the
level's own constraints bound those paths.

Clock latencies as built
------------------------

The partition's views give its internal clock latency from each clock pin, with an ideal edge at the
pin. In run P9 (views of the routed partition after its ECO stage, as S8 signed it) the arcs give,
for the rising edge:

=========  ====================  ====================  ====================
clock pin  SS, min to max ps     TT, min to max ps     FF, min to max ps
=========  ====================  ====================  ====================
core_clk   193 to 288            146 to 220            120 to 183
port_clk   172 to 199            130 to 151            107 to 125
ring_clk   134 to 143            101 to 108            84 to 88
scan_clk   274 to 382            206 to 291            171 to 241
=========  ====================  ====================  ====================

Flat, with a real driver at each pin, the partition's flops come later. On the routed top of run T3,
with the partition of run P5, core_clk reached the partitions' flops 320 to 380 ps after their pins,
because each clock pin drove a 90 um wire to its clock mux near the partition's middle. The same run
measured these insertion delays from the top pins at SS (own check ``clock_report``):

=========  ===================  ===============  ===========  ==========
clock      insertion, SS        insertion limit  skew         skew limit
=========  ===================  ===============  ===========  ==========
core_clk   493 to 741 ps        600 ps           247 ps       100 ps
ring_clk   465 to 690 ps        600 ps           225 ps       100 ps
port_clk   215 to 222 ps        600 ps           8 ps spread  100 ps
scan_clk   up to 994 ps         not bounded      295 ps       100 ps
=========  ===================  ===============  ===========  ==========

The partition's flow from run P7 on places the clock muxes beside the clock pins. On the last finished
layouts, the routed top of run R4 with the partition of run R3 (built from the RTL before the flush
mend; own check ``clock_report`` at SS, on sign-off run S18's layout netlists and parasitics), the
clocks measure:

=========  ===================  ===============  ===========  ==========
clock      insertion, SS        insertion limit  skew         skew limit
=========  ===================  ===============  ===========  ==========
core_clk   578.3 to 648.7 ps    600 ps           70.4 ps      100 ps
ring_clk   446.3 to 507.7 ps    600 ps           61.4 ps      100 ps
port_clk   203.2 to 223.5 ps    600 ps           19.4 ps      100 ps
scan_clk   740.3 to 828.5 ps    not bounded      88.2 ps      100 ps
=========  ===================  ===============  ===========  ==========

core_clk's first figure is the SRAMs' early branch. The latest of the top's registers,
``u_gate_memory.address[0][16]``, sets the 648.7 ps.

Resets and test mode
--------------------

Each clock domain has its own active-low reset, asserted asynchronously and released through a
synchronizer in that domain at each level. The Specification, section Resets, gives what each reset
does alone.

At power-up every reset is held low until the clocks run. ``core_clk`` must run whenever any reset is
released, because the port and ring sides are cleared through synchronized copies of the core reset.
The resets may then be released in any order, and each may later be asserted alone at any time.
Every reset is held low for at least 30 ns and for at least two cycles of its own clock while every
clock runs.

==============================  ====================================================================
event                           what the neighbours must do
==============================  ====================================================================
``core_rst_n`` released         the queue manager sends nothing until ``gnt_ready`` is high; each lane
                                then receives its four request credits in the first four cycles of
                                ``gnt_ready``. Ring accesses come back with done 0 until about three
                                ``ring_clk`` cycles after the release.
``ring_rst_n`` released         the ring host sends its first packet at the third ``ring_clk`` edge
                                after the release, and keeps one packet on the ring at a time
``port_rst_n[N]`` released      the port domain leaves reset at the second rising edge of
                                ``port_clk[N]`` after ``port_rst_n[N]`` rises, so a MAC status word
                                is first taken at the third edge, and an earlier one is lost and not
                                counted. The partition issues no grant for port N until the grant
                                lead has passed and then ``mac_status_empty[N]`` has been high, with
                                the status FIFO empty, for 16 core cycles.
==============================  ====================================================================

The stream table is not cleared by a reset and must be written for every stream in use before
requests name it. After reset every port is enabled with its gate list off, all gates open and no
shaping, so frames are granted in strict priority at line rate. A gate list is written into the
administrative half entry by entry (low word, then the high word that stores the entry), followed by
its base time, cycle time and length, and takes effect through ``CONFIG_CHANGE``. Writes to the
administrative list and its parameters, to ``GATE_DEFAULT``, ``CQF_CTRL`` and ``GRANT_LEAD_NS`` briefly
close every gate of that port for the window check, so they are best made before the port carries
scheduled traffic, and lists well ahead of their change time.

In functional mode ``test_mode``, ``scan_en`` and ``scan_clk`` are held low. For scan shift:

1. Stop the functional clocks and hold every reset high (inactive).
2. Set ``test_mode`` high. It puts ``scan_clk`` on every clock root and bypasses the reset
   synchronizers, so it changes only while no clock runs.
3. Set ``scan_en`` high and shift with ``scan_clk`` at up to 100 MHz. ``scan_en`` is timed on
   ``scan_clk`` with the 4,500 ps budget.
4. To leave test mode, stop ``scan_clk``, set ``scan_en`` and ``test_mode`` low, and assert every
   reset before the functional clocks start.

Capture is not a signed-off mode.

Scan chains
-----------

The top has 274 chains, each within one clock tree of one level and each shifted by ``scan_clk``.
Chain i of partition N runs from ``scan_in[32N+i]`` to ``scan_out[32N+i]``, and the top's own 18
chains use ``scan_in[273:256]`` and ``scan_out[273:256]``. The chain stitch orders the flops by
placement, so the order and the lengths belong to one layout. Each build reports them, with the first
and last flop of every chain, in ``build/LEVEL/reports/scan_chains.txt``.

=========  =========  =========================================  =========  ===================
level      chains     clock domain of the flops                  flops      run
=========  =========  =========================================  =========  ===================
sch_port   0 to 31    29 chains on core_clk (349 or 350 flops),  10,679     P6
                      chains 23 and 28 on port_clk (186 each),
                      chain 17 on ring_clk (167)
sch_top    256 to     17 chains on core_clk (335 or 336),        5,919      T3
           273        chain 272 on ring_clk (221)
=========  =========  =========================================  =========  ===================

The longest chain holds 350 flops, within the specification's 400. The scan shift simulation of the
Verification chapter shifts a pattern through all 274 chains of the routed top and partition and
compares each with its traced length and inversion.

TT hold report
--------------

``make hold-report`` times both levels flat at TT in both modes (the top's netlist with the
partition's netlist linked into its eight copies, each copy with its own parasitics) and measures the
hold-buffer area of each level. It prints the worst hold slack of each level in each mode, per clock,
and the hold buffers' share of standard-cell area. It exits with a non-zero status when any hold slack
is negative, when a share is 8% or more, or when an input is missing or a run gives no figures. The
inputs are set by these variables:

=================  ==============================================  ======================================
variable           default, after a sign-off run                   with ``HANDOFF=build/handoff``
=================  ==============================================  ======================================
``PORT_NETLIST``   ``build/signoff/sch_port/layout/final.v``       ``build/handoff/sch_port/sch_port.v``
``TOP_NETLIST``    ``build/signoff/sch_top/layout/final.v``        ``build/handoff/sch_top/sch_top.v``
``PORT_SPEF``      ``build/signoff/sch_port/parasitics/TT.spef``   ``build/handoff/sch_port/sch_port_tt.spef``
``TOP_SPEF``       ``build/signoff/sch_top/parasitics/TT.spef``    ``build/handoff/sch_top/sch_top_tt.spef``
``PORT_ODB``       ``build/sch_port/final.odb``                    ``build/handoff/sch_port/sch_port.v``
``TOP_ODB``        ``build/sch_top/final.odb``                     ``build/handoff/sch_top/sch_top.v``
=================  ==============================================  ======================================

``make hold-report HANDOFF=build/handoff`` sets all six to the hand-off views, and each may also be set
alone. On the final databases of the flow the command is::

  make hold-report PORT_NETLIST=build/sch_port/final.v PORT_SPEF=build/sch_port/final.spef \
    PORT_ODB=build/sch_port/final.odb TOP_NETLIST=build/sch_top/final.v \
    TOP_SPEF=build/sch_top/final.spef TOP_ODB=build/sch_top/final.odb

A netlist given as ``PORT_ODB`` or ``TOP_ODB`` is read with the kit's LEF, and the hold buffers are
the cells that hold repair inserts, named ``hold`` and a number. The output is kept in
``build/own_checks/hold_report.log``. On the final databases of runs P6 and T3 (run record H1) the
report took 23 minutes on three threads, most of it in loading the flat design twice, and its
self-test peaked at 10.8 GB of memory. ``make hold-report-self-test`` runs the report with the
parasitics of ``u_port_5`` scaled up fifty times and with buffers worth 9% of the area added to a copy
of the partition's database, and passes only when the report fails on both.

Estimates
---------

The SRAMs (``fakeram7_256x34`` and ``fakeram_256x64``) have a typical Liberty view only, and no layout.
The following figures rest on them and are estimates:

- every slow and fast figure of the top on paths to or from an SRAM pin (the stream lookup, the
  gate-list read data into the partitions), where the typical view is read at every corner with a
  10% derate instead of 5%; at TT the view is the corner's own
- the top's static IR drop and power, which take the planned 3 mW for each 256 x 34 SRAM and 5 mW for
  each 256 x 64 SRAM
- DRC and LVS of the top's GDS, which hold empty SRAM cells

The top's own timing (sign-off and the top's views) sees the partition through its timing model and
leaves out the paths inside it. Only the flat checks (``make flat-timing``, ``make clock-report``,
``make hold-report``) time both levels together.

Known limits
------------

- The design is not signed off against the flat checks below. Each miss stands in ``signoff/pending``
  with its figure.
- The partition's timing views carry no on-chip-variation derate, so the top's constraints derate
  their hold checks by 1.08 (run record T12).
- The figures below are those of the last finished layouts, R3 and R4, built from the RTL before
  the flush mend; the layouts of the current RTL are not finished (README).
- Hold is met at each level in both modes at SS, TT and FF (S18; the top's worst +4.2 ps at FF).
  Flat it misses by -7.4 ps at SS in shift on 4 endpoints, from ``u_port_5``'s ``gcl_wdata``
  outputs into the top's ``u_gate_memory.write_data``, which the partition's views read about 15 ps
  better than the flat path (run record R4).
- core_clk insertion is 648.7 ps flat at SS against 600 ps (above).
- The TT hold report passes on R4 with R3 in both modes (worst +7.8 ps, in shift); hold buffers take
  6.04% of the top's standard-cell area and 6.12% of the partition's (own checks ``hold_report`` and
  ``cell_mix``).
- Switch time is 48-bit nanoseconds and wraps after about 78 hours. Projections and closes are compared
  modulo 2^32 ns and coarse deadlines modulo 2^24 units of 64 ns. The deadline comparison holds while
  the completion lies within 2^29 ns (536 ms) of the deadline, before or after it.
- A ring access to the stream table waits for a cycle in which no lane uses its bank.
- The partition is about 2.6 times the requirements' estimate of 26,000 cells, so the outline is
  about 837 x 279 um rather than 600 x 200 um.
