T11: the top on P11's views
===========================

T11 builds the top with ``make grt-top`` and ``make route-top`` on the views and measured latency of
the routed partition P11 (after its ECO stage), with the top's flow of commit 2590f00 and, from the
second global route on, the resistance-aware global route of the commit after it. Floorplan to global
route took 27 minutes on 8 threads (21:04 to 21:31).

Clock tree
----------

The tree stage balances the top's own registers to the partitions' registers, each taken as its clock
pin's arrival plus the partition's measured mean latency (``sch_port_ss.latency``: core_clk 290.4 ps,
ring_clk 167.4 ps, scan_clk 421.8 ps), by BUFx4 delay buffers in front of the earlier side::

    balance core_clk: partitions 525.4 ps, top 483.0 ps, difference 42.4 ps
    balance core_clk: partitions 525.5 ps, top 507.7 ps, difference 17.8 ps
    balance core_clk: partitions 525.5 ps, top 531.8 ps, difference -6.4 ps
    balance ring_clk: partitions 404.3 ps, top 411.8 ps, difference -7.5 ps
    balance scan_clk: partitions 657.2 ps, top 553.7 ps, difference 103.5 ps
    ...
    balance scan_clk: partitions 657.6 ps, top 650.8 ps, difference 6.8 ps

The partitions' core_clk pins thus come about 235 ps after the chip's clock pin on the estimate, and
the top's own registers, behind two BUFx4 balance buffers, about 532 ps on average. The top's own
tree is deep: the latest register on the global route's worst path, ``u_ring_node.core_up``, is
clocked 615.7 ps after the pin at SS, through the two balance buffers (55.6 ps), the AO21x1 RVT test
mux (82.2 ps), the root and nine BUFx12 LVT levels and a BUFx8 leaf. That is over the 600 ps
insertion limit on the estimate; the flat clock check on the routed top will give the figure.

After its repairs the stage read setup -14.25 ps and hold +2.41 ps at SS, TT and FF on the placement
estimate, with 1,730 hold buffers; 148,072 um2 of cells (66%).

Global route
------------

The first global route of T11 ran as T10's, without resistance-aware layer assignment, and the stage's
gate stopped it::

    global-route gate: setup -36.41 ps, hold -0.24 ps, gate -15.0 ps

The worst path ran from ``u_ring_node.core_up`` (x = 75 um) to the output ``gnt_ready`` on the north
edge (x = 419 um), through four repeaters over about 409 um (377 ps from the clock pin of the flop to
the port), launched at 615.7 ps and judged against the crossbar's reference register at 558.0 ps.
With the route resistance-aware (``flow/sch_top/route_global.tcl``), as at the partition, the stage
ended::

    global-route gate: setup 1.23 ps, hold 9.17 ps, gate -15.0 ps

with 416 repeaters on 198 nets and 77 hold buffers after the first route, 104 repeaters on 80 nets and
161 hold buffers after the second. It took 6 minutes on 6 threads.
