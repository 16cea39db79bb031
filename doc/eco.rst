Port-flush ECO
==============

The delivered design is the frozen layout of both levels with the port-flush ECO applied. rtl/ and
tb/ hold the frozen design, from which ``make`` builds the frozen databases. The ECO's RTL and test
changes are patches in eco/port_flush/, which ``make eco-src`` applies to a copy of the sources in
build/eco/src. The specification describes the design with the ECO.

Change
------

A port reset flushes the outstanding-grant table one entry a cycle. In the frozen RTL the flush
stopped when the port came up again, so a reset shorter than one core cycle per entry left entries
behind. The ECO keeps the flush running until the table is empty, and the drain wait leaves its
down state only then (specification, Resets).

=============================  ==============================================================
file                           change
=============================  ==============================================================
eco/port_flush/rtl.patch       ``port_reset_control`` takes ``table_empty`` (``ogt_count`` of
                               0), flush is high while the port is down or the drain wait is
                               in its down state, and the down state ends with the table empty
eco/port_flush/test.patch      the partition's flush test with a table of 48 entries
                               (tb/port_flush_tb.sv, tests/port_flush.sh), and a short port
                               reset with a full table in the testbench's port_reset run
eco/port_flush/eco.tcl         the patch on the frozen partition's routed database
eco/sch_top/eco.tcl            the top's clock edits on its frozen routed database
eco/route_repair.tcl           a second routing pass at either level for the nets that the
                               first left with router markers
eco/final.tcl                  the final database and views, timed at SS, TT and FF
=============================  ==============================================================

Partition
---------

The partition's patch adds ten cells and rewires 28 nets of the frozen netlist, which it finds by
name and checks before it changes them:

==================  =======================  ===================================================
cell                function                 loads
==================  =======================  ===================================================
eco_table_empty     AND5 of ``used`` QN      the down state's next state, the lead entry
eco_down_next       OAI21                    ``u_reset_control.state[0]`` (down state)
eco_down            INV of the down state    eco_down_ready_n
eco_down_ready_n    NAND2                    the lead state's next state
eco_lead_leave      AND2                     the lead state's next state
eco_down_far        BUFx4f                   the two flush gates, 23 um from the down state
eco_flush           NAND2                    eco_flush_drive
eco_flush_drive     BUFx6f                   the ten flush loads of the table
eco_port_up_flush   AND2                     eco_port_up_drive
eco_port_up_drive   BUFx6f                   the thirteen loads that take the inverted flush
==================  =======================  ===================================================

The frozen flush net keeps its other loads, which read it as the port being down: the ``STATUS``
drain-wait bit and the read side of the MAC status FIFO. Fill near the new cells is taken out, the
new cells alone are legalized, the fill is put back, and the touched nets are routed again. The ECO
has its own synthesis of the patched RTL (``make synth-port-eco``), with which sign-off's equivalence
check compares the patched layout.

Top
---

The top's netlist keeps its cells and nets apart from two clock buffers, since the partition's pins
do not change. Its part of the ECO is timed on the patched partition's views and closes two misses
of the frozen layout's flat checks:

============================================  ================================================
edit                                          effect
============================================  ================================================
``core_clk_balance_top_0`` and ``_1`` taken   the top's registers about 45 ps earlier
out of the balance chain ahead of the top's
clock mux (``_33909_``)
the eleven core_clk trunk buffers back to     the partitions' registers about 38 ps earlier,
SLVT, as the balance stage found them         so the two sides stay within the skew limit
``scan_clk_trunk_head`` back to RVT           flat hold in shift at SS from the east
                                              partitions into the top's gate memory
============================================  ================================================

The swaps change no wire. The mux input is joined to the balance chain's third buffer, whose net
alone is routed again, and the two gaps are filled.

Sign-off
--------

signoff/sch_port_eco.toml and signoff/sch_top_eco.toml hold the same limits and constraints as the
frozen levels' configurations (signoff/*.common.toml), with a ``[frozen]`` table that starts from
the frozen final database, and goals on the cells that the ECO adds and moves. The partition's run
also plants the frozen flush in a copy of the ECO's sources, on which the flush test and the
testbench must both fail.
``make signoff`` builds the frozen levels, applies the ECO, and signs off the ECO's levels.
