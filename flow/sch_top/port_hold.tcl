# ECO on the routed top, after flow/eco.tcl: hold of the paths that start at a top input port and end
# at one of the top's registers. flow/eco.tcl swaps cells of a path's data part and then moves the
# launching clock edge; a path from a port has no launching edge, and the ECO stage of run T13 left
# two such endpoints under its target with every data cell swapped already (u_intake.input_arrival
# [0][41] and u_intake.input_length[0][21] behind the req_data repeaters; whole run S14: -1.0 ps at
# FF in shift). Here the capturing register takes the next slower threshold (SLVT to LVT, LVT to
# RVT): the slower register's hold time is shorter (a probe on T13 moved u_intake.input_arrival
# [0][41] from -1.80 to +0.28 ps at FF in shift, func unchanged). A swap stands only if the endpoint
# improves and no pin of the register ends below the hold or setup target unless it was below
# already and gets no worse. Like flow/eco.tcl, the session only proposes the swaps; they are applied
# to the routed database by flow/eco_apply.tcl in a fresh session, which gives the setup verdict.

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report build/$level/reports/port_hold.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/port_hold_before.spef
foreach hold_corner $corners {
  read_spef -corner $hold_corner build/$level/port_hold_before.spef
}
set_propagated_clock [all_clocks]
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}

set hold_target 4.0
set setup_target 5.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc swap_master {inst order} {
  set name [[$inst getMaster] getName]
  foreach {from to} $order {
    if {[string match *$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master != "NULL"} {
        return $master
      }
    }
  }
  return ""
}

# hold and setup slack of every pin of a cell
proc pin_state {cell} {
  set state {}
  foreach pin [get_pins -of_objects $cell] {
    set a [get_property $pin slack_min]
    set b [get_property $pin slack_max]
    if {$a eq ""} {
      set a 1e9
    }
    if {$b eq ""} {
      set b 1e9
    }
    dict set state [get_full_name $pin] [list $a $b]
  }
  return $state
}

# the worst figures after a swap, or "" if a pin fell below a target and got worse
proc state_kept {before after} {
  set hold 1e9
  set setup 1e9
  dict for {name value} $after {
    lassign $value a b
    lassign [dict get $before $name] a0 b0
    if {$a < min($::hold_target, $a0) || $b < min($::setup_target, $b0)} {
      puts [format "port_hold:   kept no: %s hold %.2f to %.2f, setup %.2f to %.2f ps" $name $a0 $a $b0 $b]
      return ""
    }
    set hold [expr {min($hold, $a)}]
    set setup [expr {min($setup, $b)}]
  }
  return [list $hold $setup]
}

# endpoints under the target whose worst hold path starts at a top input port and ends at a
# register of the top (a partition's pin has no threshold to swap)
set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 5000 \
             -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
set others 0
foreach path $paths {
  set start [lindex [[$path path] pins] end]
  set end [$path pin]
  set end_cell [get_cells -quiet -of_objects $end]
  if {[$start is_top_level_port] && $end_cell ne ""
      && [[[sta::sta_to_db_inst $end_cell] getMaster] getType] == "CORE"} {
    lappend endpoints [get_full_name $end]
  } else {
    incr others
  }
}
unset paths
puts [format "port_hold: %d endpoints under %.1f ps start at a port and end at a register of the top, %d others" \
  [llength $endpoints] $hold_target $others]

set swapped {}
set missed {}
foreach endpoint $endpoints {
  set end_pin [get_pins $endpoint]
  set cell [get_cells -of_objects $end_pin]
  set inst [sta::sta_to_db_inst $cell]
  set first [[$inst getMaster] getName]
  # LVT, then RVT
  for {set step 0} {$step < 2} {incr step} {
    set before_slack [get_property $end_pin slack_min]
    if {$before_slack >= $hold_target} {
      break
    }
    set master [swap_master $inst $slower]
    if {$master == ""} {
      puts "port_hold:   [get_full_name $cell] has no slower threshold"
      break
    }
    set before [pin_state $cell]
    set old [$inst getMaster]
    $inst swapMaster $master
    set after_slack [get_property $end_pin slack_min]
    set kept [state_kept $before [pin_state $cell]]
    if {$after_slack > $before_slack && $kept ne ""} {
      lassign $kept hold_after setup_after
      dict set swapped [$inst getName] [list $first [$master getName]]
      puts [format "port_hold: %s %s to %s, %s hold %.2f to %.2f ps; its pins hold %.2f, setup %.2f ps" \
        [$inst getName] [$old getName] [$master getName] $endpoint $before_slack $after_slack \
        $hold_after $setup_after]
    } else {
      puts [format "port_hold:   %s to %s undone, %s hold %.2f to %.2f ps" [$inst getName] \
        [$master getName] $endpoint $before_slack $after_slack]
      $inst swapMaster $old
      break
    }
  }
  set final_slack [get_property $end_pin slack_min]
  if {$final_slack < $hold_target} {
    lappend missed $endpoint
  }
  puts [format "port_hold: %s hold %.2f ps after its swaps" $endpoint $final_slack]
}

puts "port_hold: [dict size $swapped] registers swapped, [llength $missed] endpoints still under the target"
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5}

set swaps [open $::env(SWAPS) w]
dict for {name masters} $swapped {
  puts $swaps [list $name [lindex $masters 1]]
}
close $swaps
