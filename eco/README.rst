Port-flush ECO scripts
======================

This folder holds the scripts and patches that carried the port-flush mend (specification, Resets:
the flush runs until the outstanding-grant table is empty) as an ECO onto the layouts R3 and R4,
which were built from the RTL before the mend. The RTL in rtl/ now carries the mend and the layouts
are built from it, so nothing here is part of the build, CI or sign-off. The scripts run at commit
9566671, where ``make port-eco top-eco`` called them (record E1 gives their state there).

=============================  ==============================================================
file                           what it does
=============================  ==============================================================
port_flush/rtl.patch           the mend as a patch on the RTL before it
port_flush/test.patch          the flush test and the testbench's short port reset as a patch
                               on the testbench before them
port_flush/eco.tcl             the mend on R3's routed database: 10 cells and 28 nets
sch_top/eco.tcl                the top's clock edits on R4's routed database
sch_top/flat_scan_hold.tcl,    the flat searches that found the top's edits
sch_top/insertion_breakdown.tcl
route_repair.tcl               a second routing pass for the nets that the first left with
                               router markers
final.tcl                      the final database and views, timed at SS, TT and FF
eco.mk                         the make targets that ran these at commit 9566671
signoff/, designs/             the ECO levels' sign-off configurations and design files
=============================  ==============================================================
