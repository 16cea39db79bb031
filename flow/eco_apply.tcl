# The ECO's threshold swaps on the routed database, which keeps its patches, and the stage's verdict on
# the result in this fresh session. The ECO session on the top's run T10 ended with worst setup
# -1543 ps on one endpoint after its trial swaps and undos, where a fresh session with the same 277
# swaps and the same extraction gives +0.69 ps; so the ECO session only proposes the swaps, and the
# setup verdict is taken here, on the swapped database extracted again at every corner.
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

set count 0
set swaps [open $::env(SWAPS)]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    puts "eco_apply: cannot swap $name to $master_name"
    exit 1
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"
write_db $::env(OUTPUT)

# extraction drops the router's patches from the database in this session, which is written above
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/eco_after.spef
if {[llength $corners] > 1} {
  foreach eco_corner $corners {
    read_spef -corner $eco_corner build/$level/eco_after.spef
  }
} else {
  read_spef build/$level/eco_after.spef
}
set_propagated_clock [all_clocks]
set report build/$level/reports/eco_apply.rpt
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3}
set setup [sta::worst_slack_cmd max]
puts [format "eco_apply: worst setup %.2f ps, worst hold %.2f ps after the swaps" [expr {$setup * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
# The top's clock balance moves only clock edges, so a data-path miss that the route left is the ECO
# stage's to repair, and that stage's own apply holds setup at 0 (run S18: the routed top at -2.74 ps
# on a request input behind two hold buffers, -2.77 ps after the balance).
set setup_floor [expr {[info exists ::env(SETUP_FLOOR_PS)] ? $::env(SETUP_FLOOR_PS) * 1e-12 : 0.0}]
if {$setup < 0 && $setup >= $setup_floor} {
  puts [format "eco_apply: setup %.2f ps left to the next stage (floor %.1f ps)" [expr {$setup * 1e12}] \
    [expr {$setup_floor * 1e12}]]
}
if {$setup < $setup_floor} {
  puts "eco_apply: setup missed after the swaps"
  file delete $::env(OUTPUT)
  exit 1
}
