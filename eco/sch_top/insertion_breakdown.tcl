# Where core_clk's insertion goes on the flat netlist of both levels (scripts/flat_design.tcl, func
# mode): the trunk to each partition pin, the cells on the way to the top's latest register and to
# each partition's latest register with their thresholds, and the leaves that hold the latest
# registers. A threshold swap can only take time out of a cell that is not SLVT already. The walk
# back from a register stops at the partition boundary in the flat netlist, so the trunk is listed
# by name.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/flat_design.tcl
set clock core_clk
sta::worst_slack_cmd max

proc ps {time} {
  format %.1f $time
}

proc rise_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc threshold {cell} {
  regsub {^.*_ASAP7_75t_} [get_property $cell ref_name] {} flavour
  return $flavour
}

# the output pin that drives a pin's net, or ""
proc driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {![get_property $other is_hierarchical]} {
      return $other
    }
  }
  return ""
}

# cells from a register's clock pin back to the clock port, latest first
proc clock_cells {pin} {
  set found {}
  for {set level 0} {$level < 64} {incr level} {
    set output [driver $pin]
    if {$output eq ""} {
      break
    }
    set cell [get_cells -of_objects $output]
    lappend found [list $cell $output]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  return $found
}

proc print_cells {sink} {
  set previous ""
  foreach entry [lreverse [clock_cells $sink]] {
    lassign $entry cell output
    set arrival [rise_arrival $output]
    set step [expr {$previous eq "" ? "" : [ps [expr {$arrival - $previous}]]}]
    puts [format "  %-56s %-22s %4s %8s %7s" [get_full_name $cell] [get_property $cell ref_name] \
      [threshold $cell] [ps $arrival] $step]
    set previous $arrival
  }
  puts [format "  %-56s %-22s %4s %8s" [get_full_name $sink] "" "" [ps [rise_arrival $sink]]]
}

# sinks of the clock, latest first, by level
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_port_\d+)/} $name -> copy] ? $copy : "top"}]
  dict lappend sinks $level [list $arrival $pin]
}

puts "\ntrunk cells"
foreach name [lsort [lmap cell [get_cells ${clock}_trunk_*] {get_full_name $cell}]] {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  puts [format "  %-56s %-22s %4s %8s" [get_full_name $cell] [get_property $cell ref_name] [threshold $cell] \
    [ps [rise_arrival $output]]]
}

puts "partition clock muxes and latest registers"
foreach copy [lsort -dictionary [dict keys $sinks]] {
  if {$copy eq "top"} {
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 0 [dict get $sinks $copy]] 0]
  set mux ""
  foreach entry [lreverse [clock_cells [lindex $latest 1]]] {
    lassign $entry cell output
    if {[string match $copy/* [get_full_name $cell]]} {
      set mux $output
      break
    }
  }
  if {$mux eq ""} {
    puts "  $copy: no clock cell inside the partition on the way to [get_full_name [lindex $latest 1]]"
    continue
  }
  puts [format "  %s: mux %s ps, latest register %s ps" $copy [ps [rise_arrival $mux]] [ps [lindex $latest 0]]]
}

foreach level [lsort -dictionary [dict keys $sinks]] {
  set sorted [lsort -real -decreasing -index 0 [dict get $sinks $level]]
  puts [format "\n%s: %d sinks, %s to %s ps" $level [llength $sorted] [ps [lindex $sorted end 0]] [ps [lindex $sorted 0 0]]]
  if {$level ne "top" && $level ne "u_port_3"} {
    continue
  }
  puts "path to the latest sink"
  print_cells [lindex $sorted 0 1]

  # the leaves of the twenty latest sinks
  set leaves {}
  foreach entry [lrange $sorted 0 19] {
    lassign $entry arrival pin
    set leaf [get_cells -of_objects [driver $pin]]
    dict lappend leaves [get_full_name $leaf] [ps $arrival]
  }
  puts "leaves of the 20 latest sinks"
  dict for {leaf arrivals} $leaves {
    puts [format "  %-56s %-22s %2d sinks, %s ps" $leaf [get_property [get_cells $leaf] ref_name] \
      [llength $arrivals] [join $arrivals " "]]
  }
}

# thresholds of the top's own clock cells, for the reader who looks for a swap
set flavours {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(clkbuf_|clknet_|core_clk_)} $name] && [string match *core_clk* $name]} {
    dict incr flavours [threshold $cell]
  }
}
puts "\ntop core_clk tree and trunk cells by threshold: $flavours"
