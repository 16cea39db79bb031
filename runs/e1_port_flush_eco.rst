E1: the port-flush ECO on the frozen layouts
============================================

A port reset shorter than one core cycle per outstanding-grant entry left entries in the table.
``port_reset_control`` drove ``flush = !port_up``, and ``port_ogt`` retires one entry a cycle only
while flush is high, so the flush ended when the port came up again, about two port_clk cycles and a
synchronizer after the release. The delivered top, at ``OGT_DEPTH`` 16, always finishes its flush,
but any depth above about 30 is hit. E1 mends the RTL as an ECO on the frozen layouts of R3 (the
partition) and R4 (the top), which stay as ``make`` builds them.

Test
----

``port_flush_tb`` runs one ``sch_port`` at ``OGT_DEPTH`` 48 through seven port resets (verification
chapter, Port reset with a full table). On the frozen RTL five of its seven rounds fail
(``make port-flush-test`` on a copy of the sources without the RTL patch)::

    FAIL round 4, cycle 93886: STATUS bits 23:16 read 18 after the MAC reported every frame granted after the reset, expected 0
    FAIL round 4, cycle 97769: the port stopped at 30 grants after the reset, expected 48
    PORT FLUSH FAIL: round 1: STATUS bits 23:16 read 13 in the drain wait 400 cycles after the release, expected 0 (299 checks failed)

=====  =====  =======  ===================================  ================================
round  reset  release  frozen RTL: entries left, next fill  with the patch
=====  =====  =======  ===================================  ================================
1      30 ns  0.4 ns   13, 35 grants                        0, 48
2      30 ns  2.0 ns   12, 36                               0, 48
3      30 ns  3.6 ns   13, 35                               0, 48
4      30 ns  5.2 ns   18, 30                               0, 48
5      50 ns  5.6 ns   2, 46                                0, 48
6      50 ns  1.2 ns   0, 48                                0, 48
7      30 ns  2.8 ns   0, 48 (20 entries)                   0, 48
=====  =====  =======  ===================================  ================================

A 50 ns reset fails only at some phases, because the core side counts the port as down from the
first port_clk edge after the fall to the third after the release (46 or 51 cycles).

Partition
---------

The patched RTL was synthesized (65,914 cells against the frozen 67,174, since ABC maps the whole
netlist anew). Its flush net is ``!(port_up & !state[0])``, with ``state[0]`` the drain wait's down
state, and the down state's and lead state's next states take ``used == 0``. In the frozen netlist
the flush net ``_024205_`` and its buffers also serve loads that read it as the port being down,
and some of the table's flush loads take the port-up net itself. Each load of the port state was
traced to the registers it reaches: those that reach only ``u_ogt`` registers are flush loads (10
on the flush net or the port state flops, 13 on the port-up buffers). ``eco/port_flush/eco.tcl``
adds seven cells, moves those loads to the new flush nets, and changes the two next states.

Sign-off's equivalence check on the patched netlist, before placement, first failed on one register::

    fail registers: 1 of 10705 registers' next states differ from the synthesised netlist: u_reset_control.state[2]

The lead state's term for the down state had been gated by the table alone, which agrees with the
synthesis only in the one-hot states. A second AND2 on the lead state's leave term made it equal in
every state, and the check passed (5 of 5 items).

The first placement and route took the fill and decap cells within 3 um of each new cell out (398),
legalized the new cells and put fill and decap back. The detailed route then stalled at 706
violations, 238 M1 and 467 M2 spacing, after three iterations of 22, 22 and 14 minutes: the new decap
cells carry M1 shapes under the frozen routes. It was stopped. A second try kept the decap cells and
took out only fill cells, but the runs of fill were too short for the new cells (DPL-0036, with every
other cell held). The ECO now puts each new cell on the nearest run of abutting fill and decap cells
wide enough for it, 0.2 to 1.0 um from its first place, and fills the rest of the run with fill cells
alone (7 cells out, 26 in).

The global router does nothing incrementally in a session that starts from a database
(``global_route -start_incremental`` and ``-end_incremental`` gave the new nets no guides), and a full
``global_route`` drops every detailed wire. The touched nets therefore get guides over the box of
their pins, two gcells wider, on M1 to M5, and the detailed router routes them among the frozen
wires.
