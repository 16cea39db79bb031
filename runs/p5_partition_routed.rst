P5: the partition through clock tree, routing, ECO and GDS
==========================================================

The partition was synthesized again after the look-ahead fix (run record B2), placed, and taken
through the new stages: clock tree, global route with repair, fill, detailed route, and an ECO on the
routed database. The netlist before the fix had gone through the same stages once (the first trial
below), which showed the two flow faults that this run corrects.

First trial
-----------

Global routing first reported 3,252 hold violations with a worst of -493 ps and a setup miss of
-270 ps at the scan enables. The routing stages had read the constraints before setting
``::clock_tree_built``, so the port budgets counted from an ideal clock while the registers saw about
400 ps of tree. The routing and final stages now set it before the constraints are read. The first
detailed route then stopped in fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The rows hold cells of all three thresholds, and each needs fill of its own kind. The fill list now
names every threshold.

Clock tree
----------

The tree builder made one tree below each clock mux, with clock wires estimated on M5. Inside the
partition the core tree has a ``BUFx12`` root, four levels and a ``BUFx8`` leaf. At placement the
estimate gave 369 to 429 ps of core_clk insertion at SS (including 71 ps of the port's driver). On the
extracted layout the same tree measures 237 ps from the pin to a leaf flop at SS, since the estimate
takes the platform's clock wire resistance of 51 ohm/um.

The stage was meant to repair hold at SS and FF. The recipe set ``CORNERS`` on ``mkdir`` instead of on
OpenROAD, so the clock-tree and global-route stages of this run repaired at SS alone. The Makefile now
exports the corners to the stage. The ECO below repaired hold at SS, TT and FF on extracted
parasitics.

Routing
-------

Detailed routing took 26 iterations, 2 h 07 min on 8 threads with other runs sharing the machine
(14 CPU hours, 28 GB at its peak)::

    violations by iteration: 18684 2830 1625 66 24 24 4 4 3 3 3 1 ... 1 0

Sign-off on the routed layout (run S1) then failed hold at FF and TT, slew on the scan-enable
buffers, and port buffers::

    fail hold/func/FF: -0.012986 ns, u_candidate.cand_transmit[118]$_DFF_P_/QN to
         u_head_table.g_slot[54].transmit[3]$_DFF_P_/SI; 1365 of 21418 endpoints miss
    fail slew/func/SS: 66 pins over; worst load_slew571/A 0.3936 ns (at most 0.32)
    fail port_buffers: 129 ports meet logic with no buffer or pad between

S1 also failed the crossing check on its configuration: the core reset synchronizer's output, which
the ring node's core-ready synchronizer samples, had no entry, and the shift-mode entry for the raw
resets and the functional entry for ``scan_in`` matched nothing. With the entry added and the two
removed, ``signoff run --only crossings`` on the same layout passes.

ECO
---

The ECO stage reads the routed database, extracts it, reads the parasitics for SS, TT and FF, removes
the fill, buffers every port, repairs slew and then hold with a 12 ps margin, legalizes, destroys the
wires of every net of a new or moved cell, and routes those nets again. Its own timing before the
changes agreed with sign-off's (hold -12.99 ps at FF against -12.986 ps). It added 246 port buffers,
3 slew buffers and 5,300 hold buffers (+5.3% of cell area), and 18,114 nets were routed again.
Their detailed route left 22,816 violations after its first iteration, far more than a change of this
size should leave, and had not finished when the session ended, so the ECO has no routed database or
sign-off run yet. Legalizing the new cells had moved their neighbours, and the wires of every net of a
moved cell were destroyed, about a quarter of the nets. The ECO stage now locks every placed cell while
the new and resized cells are legalized, which brings the nets routed again down to 11,079, almost all
of them the two nets of each hold buffer. Its detailed route then failed to find pin access on a net
that the ECO had not touched, and its first iteration grew to 1.3 million violations before it was
stopped::

    [ERROR DRT-1231] Pin u_control.u_lookahead.change_left\[13\]$_SDFFE_PN0P_/SE does not have access point
        Completing 70% with 1296281 violations.

The ECO stage is therefore not usable as committed. Its next version must also destroy the wires of the
nets whose pins lose their access points, and check the legalized new cells against the fixed wires
before the router starts.

The GDS and the hand-off views of this session were written from the routed database before the ECO
(the final stage reads the detailed route's database). The ECO is a target of its own (``make
eco-port``) and stays out of the chain to the GDS until it converges.

====================================  ==============  ==============  ==============
figure                                clock tree      global route    detailed route
====================================  ==============  ==============  ==============
setup WNS, SS (own estimate)          +3.5 ps         -5.5 ps         +175.8 ps
hold WNS (own estimate)               +6.9 ps         +10.0 ps        see run S1
cell area                             10,175 um2      10,196 um2      10,196 um2
DRC                                   not run         not run         0
====================================  ==============  ==============  ==============

Sign-off on the routed database before the ECO is run S1 in the run table.
