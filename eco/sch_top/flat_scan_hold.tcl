# Hold in scan shift on the flat netlist of both levels, closed by threshold swaps on the routed top.
# The scan-hold stage judged its trunk swaps on the partition's views, which read the path from
# u_port_5's gcl_wdata outputs into u_gate_memory.write_data at +7.9 ps where the flat netlist reads
# -7.4 ps at SS (run R4). A path that a partition launches gives back the scan-hold stage's swaps on
# its launching clock, then takes a slower capturing register; a path from a top input port takes
# the slower register only, as in flow/sch_top/port_hold.tcl. A swap stands only if its endpoint
# improves, no endpoint falls under the target and none under it gets worse. This session sees one
# corner and the shift mode, so the swaps still need the flat runs at TT and FF and the functional
# runs, since a register swap also moves functional paths.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/flat_design.tcl

set hold_target [expr {[info exists ::env(HOLD_TARGET_PS)] ? $::env(HOLD_TARGET_PS) : 1.0}]
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_cell {cell} {
  set name [get_property $cell ref_name]
  foreach {from to} $::slower {
    if {[string match *$from $name]} {
      set master [get_lib_cells -quiet */[string range $name 0 end-[string length $from]]$to]
      if {$master ne ""} {
        return [get_name [lindex $master 0]]
      }
    }
  }
  return ""
}

# hold slack in ps of every endpoint under the target
proc under_target {} {
  set state {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_target \
                  -group_path_count 5000 -endpoint_path_count 1] {
    dict set state [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
  }
  return $state
}

# "" if the swap is kept, else the reason
proc judge {before after} {
  dict for {name slack} $after {
    if {![dict exists $before $name]} {
      return [format "%s falls to %.2f ps" $name $slack]
    }
    if {$slack < [dict get $before $name] - 0.01} {
      return [format "%s %.2f to %.2f ps" $name [dict get $before $name] $slack]
    }
  }
  return ""
}

proc endpoint_slack {endpoint} {
  get_property [get_pins $endpoint] slack_min
}

# the cells a path's clock passes through on the launching side, nearest the flop first
proc launch_clock_cells {path} {
  set cells {}
  set clock_side 0
  foreach pin [[$path path] pins] {
    if {!$clock_side} {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        set clock_side 1
      }
      continue
    }
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

# The scan-hold stage's swaps on the launching side of a path, last first. Its swaps made the
# partitions' scan_clk earlier for hold at FF on the views, so they are the ones to give back, and
# the trunk head, its last, moves all eight partitions alike.
set scan_hold_file [expr {[info exists ::env(SCAN_HOLD_SWAPS)] ? $::env(SCAN_HOLD_SWAPS) : "$root/build/sch_top/scan_hold_swaps.txt"}]
set scan_hold_cells {}
set file [open $scan_hold_file]
while {[gets $file line] >= 0} {
  if {[llength $line] == 2} {
    set scan_hold_cells [linsert $scan_hold_cells 0 [string map {\\[ [ \\] ]} [lindex $line 0]]]
  }
}
close $file

proc trunk_candidates {path capture_cells} {
  set on_path {}
  foreach cell [launch_clock_cells $path] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && $name ni $capture_cells} {
      lappend on_path $name
    }
  }
  set found {}
  foreach name $::scan_hold_cells {
    if {$name in $on_path} {
      lappend found $name
    }
  }
  return $found
}

proc capture_clock_cells {endpoint} {
  set names {}
  set end_cell [get_cells -of_objects [get_pins $endpoint]]
  foreach pin [get_pins -of_objects $end_cell] {
    if {[sta::is_clock $pin]} {
      set capture_clock $pin
    }
  }
  # walk back from the capturing register's clock pin to the port
  set pin $capture_clock
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      if {![get_property $other is_hierarchical]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend names [get_full_name $cell]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $input]} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $names
}

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc try_swap {cell endpoint} {
  set master [slower_cell $cell]
  if {$master eq ""} {
    return 0
  }
  set before_slack [endpoint_slack $endpoint]
  set before [under_target]
  set old [get_property $cell ref_name]
  replace_cell $cell $master
  set after_slack [endpoint_slack $endpoint]
  set reason [judge $before [under_target]]
  if {$after_slack > $before_slack && $reason eq ""} {
    dict set ::swapped [get_full_name $cell] $master
    puts [format "flat_scan_hold: %s %s to %s, %s hold %.2f to %.2f ps" [get_full_name $cell] $old $master \
      $endpoint $before_slack $after_slack]
    return 1
  }
  replace_cell $cell $old
  puts [format "flat_scan_hold:   %s to %s undone, %s hold %.2f to %.2f ps %s" [get_full_name $cell] $master \
    $endpoint $before_slack $after_slack $reason]
  return 0
}

report_worst_slack -min
set swapped {}

# names only: a path found before a swap is not valid after it
set entries {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [[[$path path] start_path] pin]
  set end [get_full_name [$path pin]]
  if {[string match u_port_* $end]} {
    continue
  }
  if {[$start is_top_level_port]} {
    lappend entries [list $end port {}]
  } elseif {[string match u_port_* [get_full_name $start]]} {
    set capture [capture_clock_cells $end]
    set register [get_full_name [get_cells -of_objects [$path pin]]]
    lappend entries [list $end partition [concat [trunk_candidates $path $capture] [list $register]]]
  }
}
puts "flat_scan_hold: [llength $entries] endpoints of the top under $hold_target ps from a port or a partition"

foreach entry $entries {
  lassign $entry endpoint kind candidates
  if {[endpoint_slack $endpoint] >= $hold_target} {
    continue
  }
  if {$kind eq "port"} {
    set candidates [list [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
  }
  puts "flat_scan_hold: $endpoint [format %.2f [endpoint_slack $endpoint]] ps from a $kind, candidates $candidates"
  foreach name $candidates {
    if {[endpoint_slack $endpoint] >= $hold_target} {
      break
    }
    if {[dict exists $swapped $name]} {
      continue
    }
    try_swap [get_cells $name] $endpoint
  }
  puts [format "flat_scan_hold: %s hold %.2f ps after its swaps" $endpoint [endpoint_slack $endpoint]]
}

puts "flat_scan_hold: [dict size $swapped] cells swapped"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

set swaps [open $::env(SWAPS) w]
dict for {name master} $swapped {
  puts $swaps [list [odb_name $name] $master]
}
close $swaps
