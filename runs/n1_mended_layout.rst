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
