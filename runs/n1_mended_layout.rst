N1: both levels laid out anew from the RTL with the flush mend
==============================================================

The RTL now carries the flush mend (specification, Resets: the flush runs until the outstanding-grant
table is empty, and the drain wait starts only then), which record E1 had carried as an ECO on the
layouts R3 and R4 of the RTL before it. The build machine of E1 was replaced, and its build folder
with it, so R3 and R4 and the ECO's databases were gone; rebuilding R3 and R4 before the ECO would
have cost as long as laying out the mended RTL, and the ECO's route on R3 had not converged. N1 lays
out both levels from the mended RTL with the project's flow, in the project's build folder, at 12
threads (``make -j2 NUM_CORES=12 gds-port latency-port``, started 23:48 UTC at commit 74bfdf2).

The partition's flow is that of R3 (commit 45c140b on, unchanged since). The top's flow gains three
changes made before its tree stage (commit 1a533ee), from R4's and E1's figures:

- core_clk's tree stage balances the top 48 ps ahead of the partitions, and the balance stage holds
  it 10 ps ahead. On R4, balanced to 0 at the tree, the routed top came 38.4 ps after the
  partitions at SS, the balance stage could only slow the trunk, and flat the top's latest register
  set the insertion at 648.7 ps. E1's edits to that state (trunk back to SLVT, two balance buffers
  of 22.3 to 26.6 ps out) gave 603.0 ps in STA, with the top about 10 ps ahead.
- The scan-hold stage holds paths launched in a partition to a hold target 15 ps higher, since the
  partition's views read u_port_5's gcl_wdata paths about 15 ps better than the flat netlist on R4.
- The scan-hold stage gave ``find_timing_paths`` its 4 ps target in seconds where the session's unit
  is the picosecond, so it judged only negative slack; it now gives picoseconds. Found by a probe on
  the placed top of CI: ``-slack_max 1.0`` returned no path with the worst hold slack at 31.47 ps,
  and ``-slack_max 1000`` returned paths.

Partition
---------

=================  ===========  ==============================================================
stage              ended        figures
=================  ===========  ==============================================================
synthesis          23:52        about 4 minutes
placement          00:07        (estimate before the tree)
clock tree         00:35        setup +18.21 ps, hold +7.33 ps; 8,118 hold buffers (R3: +23.53,
                                +5.62, 8,591)
global route       00:54        setup +7.42 ps, hold +4.81 ps, no overflow (R3: +17.39, +3.91)
detailed route     03:58        clean after 14 iterations, 3 h 0 min 39 s; antenna check clean
=================  ===========  ==============================================================

The placement estimate before the tree read setup -3.26 ps (R3 +0.51 ps). The detailed route's
violations by iteration::

    iteration    0       1      2      3    4    5    6    7   8   9   10  11  12  13
    N1           19,382  3,445  2,464  407  304  220  117  72  49  29  16  1   1   0
    R3           20,501  3,253  2,180  155  37   14   5    5   0

From iteration 4 on the violations sat in one 10 um square of the north band, x 50 to 60 um and y
160 to 170 um, the place where R3's last violations sat too, among the head table's gated slot clock
nets (``clknet_*_u_head_table.g_slot[N].slot_clock``); iterations 7 to 13 each took 7 to 26 minutes
on one worker. Wire: M2 82,490 um, M3 164,478, M4 93,409, M5 55,957 (396,334 um); peak 28.1 GB.

Later steps of the partition, in the same make run: ECO stage setup +27.26 ps and hold +4.33 ps in
its fresh-session apply (7 swaps; R3 +33.39 and +4.03 ps), GDS, views one corner a session, and
latency: core_clk 278.8 to 316.2 ps from the pin at SS (mean 300.1; R3 278.6 to 318.2), ring_clk
153.1 to 157.5 ps, port_clk 171.6 to 179.2 ps. The partition's stages from synthesis to its latency
took 4 h 23 min (23:48 to 04:11).

Sign-off S19, the partition's whole run with ``make signoff-port SIGNOFF_FLAGS=--record`` at commit
1a533ee (the partition's inputs as at 74bfdf2), from 04:12 UTC beside the top's build::

    SIGNOFF PASS sch_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Its figures, written to ``runs/signoff.csv``: setup +27.3 ps (func, SS) and hold +4.3 ps (FF, both
modes) at worst, 54,065 timed endpoints, 65,914 synthesized cells (R3 67,174) and 74,515 placed,
10,592.6 um2 of cells, 396,336 um of wire, 15.50 mW, static IR drop 0.31%, DRC and LVS clean. The
faults item planted the old flush (tests/faults/flush_ends_with_reset.patch) twice and both were
caught, by the flush test and by the testbench. The synthesized netlist is 1,260 cells smaller than
R3's, so the floorplan's outline came to 92.2 x 183.6 um (core 91.2 x 182.5 um, 57.3%), and the top's
to 835.3 x 278.6 um.

Top
---

``make NUM_CORES=12 grt-top`` from 04:12 UTC on N1's views, beside S19:

=================  ===========  ==============================================================
stage              ended        figures
=================  ===========  ==============================================================
clock tree         04:26        setup +2.11 ps, hold +8.34 ps; core_clk 8 balance buffers ahead
                                of the top (R4 11), the top 483.5 ps and the partitions 528.4 ps
                                at SS by the stage's estimate (44.9 ps at SS, 57.0 ps at FF,
                                against the 48 ps lead); ring_clk 8 and scan_clk 16 buffers
global route       04:45        setup +7.40 ps, hold +11.63 ps, no overflow
detailed route     05:07        clean after 5 iterations in 20 min 43 s (R4: 7 in 51 min 47 s);
                                antenna clean; peak 17.1 GB
=================  ===========  ==============================================================

The top's detailed route's violations by iteration were 11,493, 1,621, 1,219, 30 and 0. Wire: M2
149,177 um, M3 129,731, M4 193,624, M5 40,761, M6 134,730, M7 10,197 (658,220 um).

The balance, ECO, port-hold, scan-hold and final stages, GDS and views (``make -j2 NUM_CORES=12
gds-top views-top``) started at 05:16 UTC and were stopped at the session's stop; their stamps keep
whichever stages ended. The balance stage ended, on the routed top's extraction at SS (the
partitions' figure is the pins' mean plus the partition's mean latency)::

    core_clk before: partitions 526.3 ps, top 487.2 ps (top 39.1 ps ahead, 29.2 ps past the 10 ps lead)
    core_clk after:  partitions 531.3 ps, top 517.2 ps (14.1 ps ahead), pins 8.4 ps apart
    ring_clk after:  partitions 425.7 ps, top 425.4 ps, pins 5.7 ps apart
    scan_clk after:  partitions 707.6 ps, top 711.2 ps, pins 11.1 ps apart
    26 swaps; fresh-session apply: setup +0.52 ps, hold +25.96 ps

On R4 the same stage ended with core_clk's partitions at 572.6 ps and the top at 575.4 ps, so by
this measure the partitions' registers now come about 41 ps and the top's about 58 ps earlier. This
is not the flat insertion, which the own check clock_report gives and which has not run. Not reached: the top's whole sign-off run, the own checks (flat timing, clock report, cell mix, TT hold report), the routed scan
shift and the hand-off views of the mended layout. The flat core_clk insertion and shift hold of
the new flow are therefore not measured.
