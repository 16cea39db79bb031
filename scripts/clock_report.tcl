set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]
if {$self_test} {
  set ::env(PLANTED_COPY) u_port_5
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set insertion_limit 600.0
set skew_limit 100.0
set domains [expr {$mode eq "func" ? {core_clk port_clk_0 port_clk_1 port_clk_2 port_clk_3 port_clk_4
  port_clk_5 port_clk_6 port_clk_7 ring_clk} : {scan_clk}}]

# arrivals after a full timing update
sta::worst_slack_cmd max

# A sink's active clock edge comes from its clock-to-output arc. A cell that drives a clock (a clock
# gate or divider) is part of the tree, not a sink.
proc active_edge {pin} {
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set graph_edge [$edges next]
    if {[$graph_edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$graph_edge to_pin]]} {
      set edge tree
      break
    }
    set edge [[lindex [$graph_edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $edge
}

set sinks {}
set unclocked {}
set ambiguous {}
set tree_cells 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set edge [active_edge $pin]
  if {$edge eq "tree"} {
    incr tree_cells
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend ambiguous $name
    continue
  }
  set clock [lindex $clocks 0]
  set direction [expr {$edge eq "fall" ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$direction]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set arrival [expr {$arrival - [sta::time_sta_ui [$clock time $direction]]}]
  set memory [string match fakeram* [get_property $instance ref_name]]
  dict lappend sinks [get_name $clock] [list $arrival $name $memory]
}

proc spread {records} {
  set sorted [lsort -real -index 0 $records]
  set memories 0
  foreach record $records {
    incr memories [lindex $record 2]
  }
  return [list [llength $records] $memories [lindex $sorted 0] [lindex $sorted end]]
}

proc level_of {pin} {
  if {[regexp {^(u_port_\d+)/} $pin -> copy]} {
    return $copy
  }
  return top
}

set failures {}
puts ""
puts [format "%-18s %7s %6s %10s %10s %8s  %s" domain sinks SRAMs "first ps" "last ps" "skew ps" "last sink"]
foreach domain [lsort -unique [concat $domains [dict keys $sinks]]] {
  if {![dict exists $sinks $domain]} {
    lappend failures "$domain reaches no register or SRAM"
    continue
  }
  lassign [spread [dict get $sinks $domain]] count memories first last
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "%-18s %7d %6d %10.1f %10.1f %8.1f  %s" $domain $count $memories [lindex $first 0] \
          [lindex $last 0] $skew [lindex $last 1]]
  puts "figure clock $domain $count [format %.1f [lindex $first 0]] [format %.1f [lindex $last 0]] [format %.1f $skew]"
  # the requirements limit the insertion of the functional clocks only, not of scan_clk
  if {$domain ne "scan_clk" && [lindex $last 0] > $insertion_limit} {
    lappend failures "$domain: insertion [format %.1f [lindex $last 0]] ps at [lindex $last 1], limit $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend failures "$domain: skew [format %.1f $skew] ps from [lindex $first 1] to [lindex $last 1], limit $skew_limit"
  }

  # each level apart, for the domains that span them
  set by_level {}
  foreach record [dict get $sinks $domain] {
    dict lappend by_level [level_of [lindex $record 1]] $record
  }
  if {[dict size $by_level] > 1} {
    foreach level [lsort -dictionary [dict keys $by_level]] {
      lassign [spread [dict get $by_level $level]] count memories first last
      puts [format "  in %-13s %7d %6d %10.1f %10.1f %8.1f" $level $count $memories [lindex $first 0] \
              [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
    }
  }
}
puts "figures complete"
if {$tree_cells} {
  puts "$tree_cells cells that drive a clock are left out as part of the tree"
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clock arrival, first [lrange $unclocked 0 4]"
}
if {[llength $ambiguous]} {
  lappend failures "[llength $ambiguous] register clock pins see more than one clock, first [lrange $ambiguous 0 4]"
}

if {$self_test} {
  set caught [expr {[lsearch -glob $failures "core_clk: skew * to u_port_5/*"] >= 0}]
  if {$caught} {
    puts "SELF-TEST PASS: the slow copy u_port_5 fails the clock check ([lindex $failures [lsearch -glob $failures "core_clk: skew *"]])"
    exit 0
  }
  puts "SELF-TEST FAIL: the slow copy u_port_5 was not caught"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
if {[llength $failures]} {
  puts "CLOCK REPORT FAIL ($mode, $corner_tag)"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CLOCK REPORT PASS ($mode, $corner_tag)"
