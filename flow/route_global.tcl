# Global route of the partition, with repair on its parasitics. The top's stage is
# flow/sch_top/route_global.tcl.
# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set report build/$level/reports/route.rpt
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
# At 0.20 on M4 and M5 the partition's head table ran out of room for its clock nets, which the
# router then led round it: a slot's level-0 clock net took 357 um for 52 um of span, and hold came
# to -113 ps after the first route (run P9). At 0.10 the same route met hold within 13.4 ps.
set_global_routing_layer_adjustment M4-M5 0.10
# The router takes leaf clock nets for signal nets and gives them M2 and M3 among the data wiring: at
# 0.10 on M4 and M5, P10's route led slot 58's gated leaf round the head table (259 um of guides for
# 43 um of span) and hold came to -50.7 ps at FF, where P9's had come to -12.4 ps. The resistance-aware
# route moved 43% of the clock guides off M2 and M3 in P9's trials (36,771 to 21,083 um) and met hold
# within 13.0 ps before repair, at about three times a route's run time.
set route_options -resistance_aware
pin_access
global_route -congestion_iterations 50 {*}$route_options \
  -congestion_report_file build/$level/reports/congestion.rpt

# repair on global-route parasitics, then route the moved nets again
estimate_parasitics -global_routing
# margins for the detailed route, which ran the scan-enable repeaters' inputs over the limit (run
# S1) and a time register's input to 339 ps (run S3)
repair_design -slew_margin 30 -cap_margin 10
# The repaired design is routed again whole rather than incrementally, so that every net's route and
# parasitics come from one pass (run P8 compared both on its broken leaves; they gave the same setup).
detailed_placement
global_route -congestion_iterations 50 {*}$route_options -congestion_report_file build/$level/reports/congestion_repair.rpt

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
global_route -congestion_iterations 50 {*}$route_options -congestion_report_file build/$level/reports/congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Detailed routing starts only with timing nearly met: the ECO stage swaps thresholds in place and mends
# a few picoseconds, not a detoured clock (P10 went on into a four-hour detailed route at -50.7 ps of
# hold). A miss beyond the gate fails the stage, and the database is kept under another name for study.
set gate_ps [expr {[info exists ::env(GRT_GATE_PS)] ? $::env(GRT_GATE_PS) : 15.0}]
set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global-route gate: setup %.2f ps, hold %.2f ps, gate -%.1f ps" $setup_ps $hold_ps $gate_ps]
if {$setup_ps < -$gate_ps || $hold_ps < -$gate_ps} {
  write_db [file rootname $::env(OUTPUT)]_gate_failed.odb
  error [format "global route: setup %.2f ps or hold %.2f ps beyond the gate of -%.1f ps; the detailed route does not start" \
    $setup_ps $hold_ps $gate_ps]
}
write_db $::env(OUTPUT)

