# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set report build/$level/reports/route.rpt
set top_layer [expr {$level == "sch_top" ? "M7" : "M5"}]
set_propagated_clock [all_clocks]

# At the top, repair on global-route parasitics reroutes the design for every repeater on the long
# nets and does not finish, so the top repairs on placement parasitics before it is routed. The
# margins leave room for the detours of the long nets, which the placement estimate does not see.
if {$level == "sch_top"} {
  # Clock wires are estimated on M6 as in the clock-tree stage. The platform's default clock wire
  # has four times M6's resistance, which moved the top's skews and gave 3,339 more hold buffers on
  # a tree that the clock-tree stage had left with hold met.
  set_wire_rc -clock -layer M6

  # Synthesis shares one tie cell between the two raw-reset synchronizers, 230 um apart (run T3:
  # 658 ps of slew at their set pins): each tied pin gets a tie cell of its own beside it.
  foreach tie [get_lib_cells {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}] {
    set pin [lindex [get_lib_pins [get_full_name $tie]/*] 0]
    if {[llength [get_cells -quiet -filter "ref_name == [get_name $tie]" *]]} {
      repair_tie_fanout -separation 0.5 [get_full_name $tie]/[get_name $pin]
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 25
  # the delay cells drive their own wires, which the first repair did not see
  repair_design -slew_margin 30 -cap_margin 20
  detailed_placement
  global_connect
}

# global route
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
# At 0.20 on M4 and M5 the partition's head table ran out of room for its clock nets, which the
# router then led round it: a slot's level-0 clock net took 357 um for 52 um of span, and hold came
# to -113 ps after the first route (run P9). At 0.10 the same route met hold within 13.4 ps.
set_global_routing_layer_adjustment M4-$top_layer [expr {$level == "sch_port" ? 0.10 : 0.20}]
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file build/$level/reports/congestion.rpt

# repair on global-route parasitics, then route the moved nets again
if {$level == "sch_port"} {
  estimate_parasitics -global_routing
  # margins for the detailed route, which ran the scan-enable repeaters' inputs over the limit (run
  # S1) and a time register's input to 339 ps (run S3)
  repair_design -slew_margin 30 -cap_margin 10
  # The repaired design is routed again whole rather than incrementally, so that every net's route and
  # parasitics come from one pass (run P8 compared both on its broken leaves; they gave the same setup).
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/congestion_repair.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 20 -repair_tns 100
  # The hold margin stays at 10 ps. S4 missed by up to 1.4 ps after extraction with it, but a 15 ps
  # margin at the clock-tree stage put in 11,122 delay cells in place of 8,056, near the 8% bar (a
  # trial of run P8). The last picoseconds go to the ECO stage, which swaps threshold voltage in place
  # on the routed database.
  repair_timing -hold -hold_margin 10 -max_buffer_percent 25
  # timing repair takes repeaters off long nets again (run P7: an input buffer into time_value[6] D
  # at 475 ps of slew, as time_value[19] in S3)
  repair_design -slew_margin 30 -cap_margin 10
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/congestion_timing.rpt
  global_connect
}

# The top repairs once more on global-route parasitics, where the wires came out longer than in the
# placement estimate: the request inputs went from +10 ps to -29.0 ps of hold at FF in run T5, and
# to -10.1 ps of setup at SS with eleven intake gates over the slew limit in run T6.
if {$level == "sch_top"} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 10 -max_buffer_percent 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_hold.rpt
  global_connect
}

estimate_parasitics -global_routing
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_db $::env(OUTPUT)

