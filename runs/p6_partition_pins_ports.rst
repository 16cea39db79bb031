P6: the partition again, with pins clear of the straps, port buffers and held inputs
====================================================================================

Runs S1 (partition) and S2 (top, run T3) put most of their misses at the partition's edge. P6 takes
the partition from synthesis again with four changes, each from a report:

=====================================  =========================================================
change                                 report that asks for it
=====================================  =========================================================
the pin placer leaves each M5 strap    S1: four M5.S.1 markers at south pins 12 nm from a strap;
and 0.1 um either side of it free on   S2: 80 M5 spacing violations and four more M5.S.1 markers
the north and south edges              where top wires meet north pins beside a strap
(``flow/sch_port/pins.tcl``)
``buffer_ports`` on every switching    S1: 129 ports meet logic with no buffer; S2: 55 of the top's
port at placement                      71 slew misses are repeaters on nets that partition outputs
(``flow/detail_place.tcl``)            drive 108 um into the band
the flow counts the MAC and chain      S2: hold -121.4 ps at SS on the MAC inputs and -172.8 ps in
inputs from the pin                    shift on the chain inputs, whose partition pins ask for the
(``::pin_budget_inputs`` in the flow   partition's own tree latency as hold while the top has no row
constraints)                           beside them; the sign-off constraints are unchanged
hold repaired at SS, TT and FF         S1: hold -5.2 ps at TT, a corner the flow did not repair
(``hold_corners_port``), slew margins  S1: 66 slew misses on scan-enable repeaters after detailed
at global route                        routing
=====================================  =========================================================

The pin placer now reports ``pin intervals left free beside the M5 straps: 34 on each of the north and
south edges``, and the closest signal pin on M5 stands 108 nm from a strap (12 nm in P5), measured on
the floorplan database.

==========================  ==============  ==============  ==============
figure (SS unless named)    placement       clock tree      global route
==========================  ==============  ==============  ==============
setup WNS                   +0.55 ps        +0.26 ps        -0.48 ps
setup TNS                   0               0               -0.76 ps
hold WNS, SS TT FF          not run         -392.7 ps       +7.61 ps
cell area                   9,790 um2       10,619 um2      see below
                            (58%)           (63%)
port buffers                262 inputs,
                            148 outputs
hold buffers                none            411             584 more
pins over the slew limit    not run         not run         1
==========================  ==============  ==============  ==============

The clock tree stage's hold repair stopped at -392.7 ps (RSZ-0064) on the chain inputs, each of which
needs about 600 ps at SS behind a pin that now counts from the pin; the global-route stage closed
them. Scan shift on the placed partition: ``SCAN SIM PASS sch_port: 32 chains of 167 to 350 flops shift
exactly their length``, and its self-test reports the broken chain 16 alone.

Detailed routing on 10 threads (beside the top's own checks) converged to no violation after seven
iterations, in 1 h 52 min with a peak of 27.0 GB::

    [INFO DRT-0199]   Number of violations = 19029.
    [INFO DRT-0199]   Number of violations = 2571.
    [INFO DRT-0199]   Number of violations = 1823.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

The final database, GDS and the views (LEF, Liberty at SS, TT and FF, netlist, SPEF) were then
written (``make gds-port views-port``).

Sign-off items on the routed P6 (run S3, partial)
-------------------------------------------------

``signoff run signoff/sch_port.toml --only slack,electrical,routing,drc -j 12`` on the routed P6 (the
other checks were not run in this session; the verdict of a partial run is no sign-off)::

    OPEN  electrical   11 of 13 items passed: slew/func/SS and slew/shift/SS, 1 pin over
                       (time_value[19]$_DFF_P_/D 339.2 ps, at most 320); port_buffers passes
    OPEN  slack        29 of 33 items passed: setup/func/SS -19.1 ps (18 of 21,456 endpoints,
                       time_value into u_control.u_gate_engine.change_time); hold/shift -12.0 ps
                       at SS, -10.1 at TT, -9.9 at FF (53 ring inputs); hold in func met at SS,
                       TT and FF
    FAIL  drc          3 of 4 items passed: no marker beyond a stock block's; the pending row for
                       the M5.S.1 markers fails because nothing fails under it, and is removed
    PASS  routing      6 of 6 items passed

Against S1 on P5: the four M5.S.1 markers, the 129 ports without a buffer, 65 of the 66 slew pins
and every functional hold miss are gone. The setup miss at SS is new (-19.1 ps; S1 had +1.6), on the
switch-time registers; its path is not yet analysed.

The top has not been built on P6's views yet: S2's figures all come from the views of P5.
