# Global route of the top, with repair before and after it. The partition's is flow/route_global.tcl.
# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set report build/$level/reports/route.rpt
set top_layer M7
set_propagated_clock [all_clocks]

# At the top, repair on global-route parasitics reroutes the design for every repeater on the long
# nets and does not finish, so the top repairs on placement parasitics before it is routed. The
# margins leave room for the detours of the long nets, which the placement estimate does not see.
# 100 um before the global route, since the routed T12 took two 140 um nets of BUFx3 drivers mostly on
# M2 (122 um), whose 46 ohm/um the estimate's average signal wire does not have: 383.1 and 370.8 ps of
# slew at SS (limit 320) at place7247/A and place7239/A in run S13.
set ::max_wire_length 100
# Clock wires are estimated on M6 as in the clock-tree stage. The platform's default clock wire
# has four times M6's resistance, which moved the top's skews and gave 3,339 more hold buffers on
# a tree that the clock-tree stage had left with hold met.
set_wire_rc -clock -layer M6
# and the trunks' and the top trees' delays corrected toward extraction, as in the clock-tree stage
source flow/sch_top/clock_correction.tcl
correct_clock_estimate placement

# Synthesis shares one tie cell between the two raw-reset synchronizers, 230 um apart (run T3:
# 658 ps of slew at their set pins): each tied pin gets a tie cell of its own beside it.
foreach tie [get_lib_cells {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}] {
  set pin [lindex [get_lib_pins [get_full_name $tie]/*] 0]
  if {[llength [get_cells -quiet -filter "ref_name == [get_name $tie]" *]]} {
    repair_tie_fanout -separation 0.5 [get_full_name $tie]/[get_name $pin]
  }
}
estimate_parasitics -placement
# Long nets get repeaters whatever the estimate says: in run S9, _39855_ (an INVx3) drove
# u_port_0/req_length[11] over 234 um of wire with no repeater, 392 ps of slew at SS (limit 320),
# where the placement and global-route estimates had kept it under the limit.
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $::max_wire_length
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
# the delay cells drive their own wires, which the first repair did not see
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $::max_wire_length
detailed_placement
global_connect

# global route
# The top's clock nets run on M6 and M7, where the tree stage and the balance estimate them (M6's
# 11.9 ohm/um). With M4 to M7 open to them in T9, the trunks took M4 (20.3 ohm/um) on seven of the
# eleven core_clk trunk nets and M6 on the rest, so extraction put the eight partition pins 288 to
# 338 ps after the clock pin at SS, against about 256 ps estimated and equal.
set_routing_layers -signal M2-$top_layer -clock M6-$top_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.20
# Resistance-aware, as at the partition since P11: on P11's views the plain route left gnt_ready 36.4 ps
# short at SS, from u_ring_node.core_up at x = 75 um through four repeaters on M2 to M5 (377 ps) to its
# pin at x = 419 um on the north edge (record P11).
pin_access
global_route -congestion_iterations 50 -resistance_aware \
  -congestion_report_file build/$level/reports/congestion.rpt

# The top repairs once more on global-route parasitics, where the wires came out longer than in the
# placement estimate: the request inputs went from +10 ps to -29.0 ps of hold at FF in run T5, and
# to -10.1 ps of setup at SS with eleven intake gates over the slew limit in run T6.
# Hold takes 15 ps of margin here: T12's worst hold went from +10.0 ps at global route to -23.1 ps after
# the detailed route and the balance and ECO stages, on 595 of the partitions' inputs; most of that was
# the clock's estimate, now corrected, and the margin keeps some room for what the correction misses.
estimate_parasitics -global_routing
correct_clock_estimate global
# 150 um here: at 100 um this repair had not finished its first pass after 20 minutes (run T13), since
# every repeater on a routed net sends the global route back to that net
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file build/$level/reports/congestion_hold.rpt
global_connect

estimate_parasitics -global_routing
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Detailed routing starts only with timing nearly met, as at the partition (flow/route_global.tcl).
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

