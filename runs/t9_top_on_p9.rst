T8 and T9: the top on P9's routed views, routed, and its whole run S9
=====================================================================

The top had last been routed in run T3 (on P5's views); T5 to T7 took it to global route only, on
P7's views, and those databases were lost with the machine. T8 and T9 build the top with the flow of
T7 (port buffer rows, clock trunks with repeaters, SRAM branches, a repair on global-route
parasitics) on the views that ``make views-port`` wrote from the routed partition of run P9, from
the floorplan to the GDS (``make gds-top views-top sdc-top``).

* T8 (8 to 10 threads, commit 0369042) was built on P9's views as S6 signed them. Floorplan to GDS
  took 1 h 45 min, the detailed route 60.5 min at a peak of 16.1 GB, with no violation left.
* The ECO stage then gained its clock-edge swaps (commit 368f044, record P9), which moved 72 values
  of the partition's ``scan_in[31]`` checks in its Liberty views by about 0.005 ps. The top's
  floorplan and placement read the SS view, so T8 no longer matched its inputs, and T9 built the
  top again on the new views (8 threads, the detailed route 79 min beside the partition's sign-off
  run). Every figure that both runs report came out the same.

==================================  ======================================================
figure                              T9
==================================  ======================================================
clock balance at the tree stage     core_clk: partitions 496.5 ps, top 492.2 ps (+4.3);
(SS, placement parasitics)          ring_clk +6.2 ps; scan_clk -6.6 ps
global route, SS and FF             setup +18.2 ps, hold +9.9 ps, no overflow; 563 hold
                                    buffers added by the repair there (2,268 at the tree
                                    stage)
detailed route                      0 violations, 647,907 um of wire
cells (own check cell_mix)          36,379 standard cells, 2,326 SLVT (6.39%), 5,365.9 um2;
                                    2,900 hold buffers, 296.0 um2 (5.52%)
==================================  ======================================================

Run S9: the top's whole sign-off run on T9
------------------------------------------

``make signoff-top`` (12 jobs, commit c805e79) ran 24 checks on T9 with the partition of S8. It was
then stopped, during its DRC check, when the machine ran out of memory: the own flat checks had been
started beside it, six sessions at once at about 8.4 GB each, and the kernel ended the run (and one
of the flat sessions). That was an error of scheduling, not of the design; S9 therefore has no
verdict and wrote no figures. What its checks said before the stop:

==================  ===========================================================================
check               S9
==================  ===========================================================================
size, design,       pass
placement,
structure, grid,
equiv, parasitics,
corners, bench,
coverage,
crossings, macros,
gatesim, power,
rtl, ir, sdc,
exceptions,
constrained, lvs,
mutants
routing             clean; failed only because the pending row ``sch_top:routing`` (S2's 80 M5
                    spacing violations at partition pins) had nothing left under it, so the row
                    is gone
slack               setup met at SS, TT and FF in both modes. Hold met at SS in func; missed in
                    func at TT (-31.4 ps, 143 endpoints) and FF (-72.9 ps, 653), from the gate
                    memory's ``gcl_rdata`` flops into the partitions' ``gcl_rdata`` pins, and in
                    shift at SS (-19.5 ps, 18), TT (-56.0 ps, 408) and FF (-82.3 ps, 1,385), from
                    the chip's ``scan_in`` ports into the partitions' ``scan_in`` pins
electrical          16 pins over the slew limit at SS, worst 392 ps at ``_39855_/Y``
clocks              TT clock slew 82.9 ps on 4 of 5,923 pins (``u_grant_output.gnt_data[28]``
                    CLK); no pending row covered it, so the check failed
drc, levels,        not reached
goals, record
==================  ===========================================================================

The hold misses at FF come from the estimate, not from the repair's targets. On the worst path, the
same endpoint read at the global route (T9's database, global-route parasitics, FF) and after
extraction (S9's parasitics):

::

                                            global route    extracted
    launching flop's clock, top tree         278.2 ps        237.1 ps
      (_33909_ and 12 BUFx12 stages)
    partition pin u_port_5/core_clk          219.2 ps        253.6 ps
      (trunk head, three BUFx16f, BUFx12f)
    data, flop to u_port_5/gcl_rdata[18]      88.6 ps         73.7 ps
    hold asked by the partition's view       120.0 ps        120.0 ps
    slack                                    +17.5 ps        -72.9 ps

The short stages of the top's own tree came out about 3 ps each faster than estimated, and the long
trunk wires to the partition pins about 35 ps slower, so the balance loop and the hold repair at
global route worked on clock edges about 80 ps from where the extraction puts them at FF. The scan
inputs into the partitions' chain inputs miss for the same reason. The electrical misses are long
request nets that the estimate kept under the limit: ``_39855_``, an INVx3 at (281, 226) um, drives
``u_port_0/req_length[11]`` at (47, 193) um over 234 um of wire (70 fF) with no repeater. The clock
slew miss is one leaf, ``clknet_leaf_48_top_core_clk``, whose driver at x = 258 um serves four intake
flops at x = 303 um and two grant-output flops at x = 165 um.

Next: fit the flow's layer RC to the extraction (or redo the balance and the hold and slew repair on
extracted parasitics after the detailed route) and keep the top's leaves compact, then rerun the top
from its tree stage and run S9 again whole, with the own flat checks afterwards, two at a time.

Own checks on T9
----------------

After the stop, the own clock check ran alone (``make clock-report``, func mode done, S9's and S8's
SS parasitics; about 10 minutes to load the flat design of 640,663 instances at about 8.4 GB):

==========  =================  ======================================================================
domain      flat at SS         by level
==========  =================  ======================================================================
core_clk    416 to 756 ps,     top 416 to 524 ps (12 SRAMs among them); partitions 0 to 3 from 629 to
            skew 340 ps        710 ps, partitions 4 to 7 from 664 to 756 ps, 72.7 ps within each
ring_clk    360 to 597 ps,     top 360 to 449 ps; partitions 513 to 597 ps, 5.5 ps within each
            skew 237 ps
port_clk_N  219 to 236 ps,     met
            13.2 ps
==========  =================  ======================================================================

The check says CLOCK REPORT FAIL on core_clk's insertion (limit 600 ps) and skew, and ring_clk's
skew (limit 100 ps). Flat, the partitions' flops come 110 to 230 ps after the top's, where the balance
loop on the views and the placement estimate had them level (partitions 496.5 ps, top 492.2 ps): the
same estimate gap as the hold misses, and larger at SS than the FF path above shows.

The flat timing check ran in func mode at SS alone (own check ``flat_timing``): FLAT TIMING FAIL, setup
-129.4 ps at ``u_intake.input_egress[0][0]`` D on 448 endpoints and hold -76.0 ps at ``gnt_data[105]``
on 74, the request inputs and grant outputs whose budgets count from the partitions' late flops.
The other five mode and corner runs, shift mode of the clock check and the TT hold report were not
run in this session.
