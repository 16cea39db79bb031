# Second routing pass of an ECO at either level. The first pass leaves real shorts and spacing errors
# on frozen nets that the router ripped up near its false markers on clock nets beside the rails
# (record E1). The nets named in the first pass's last report lose their wires and are routed again,
# and the stage fails unless the router's last report is empty.
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]
set top_layer [expr {$level == "sch_top" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# nets of the first pass's markers, supplies aside
set markers [open $output_dir/reports/route_drc.rpt]
set nets {}
while {[gets $markers line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[regsub {^net:} $source {} name] && $name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
}
close $markers
set nets [lsort -unique $nets]
foreach name $nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets routed again"

detailed_route -output_drc $output_dir/reports/route_repair_drc.rpt -drc_report_iter_step 1 \
  -output_maze $output_dir/logs/maze_repair.log \
  -droute_end_iter 3 -or_seed 1 -verbose 1
set markers [open $output_dir/reports/route_repair_drc.rpt]
set marker_count 0
while {[gets $markers line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
}
close $markers
puts "eco: $marker_count router markers left"
check_antennas -report_file $output_dir/reports/antenna.rpt
if {$marker_count > 0} {
  error "eco: the route is not clean"
}

write_db $::env(OUTPUT)
