# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set top_layer [expr {$level == "sch_top" ? "M7" : "M5"}]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# fill and decap of every threshold before the router, so that their shapes are routed around
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# the kit has no antenna rules, which check_antennas confirms after routing
# a violation report after every iteration (route_drc.rpt-N.rpt), so that a route that stalls shows where
detailed_route -output_drc build/$level/reports/route_drc.rpt -drc_report_iter_step 1 \
  -output_maze build/$level/logs/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas -report_file build/$level/reports/antenna.rpt

write_db $::env(OUTPUT)
