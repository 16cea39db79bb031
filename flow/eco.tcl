# ECO on the routed database: the last picoseconds of hold, closed by a threshold-voltage swap in
# place. ASAP7's SLVT, LVT and RVT cells of one function and size share their outline and pins, so a
# swap changes no wire and the route stays as it is. Run S4 missed hold by at most 1.4 ps on 12
# endpoints after extraction, against the flow's 10 ps margin on global-route parasitics, and
# buffering on the routed database failed twice (runs P7 and P8: legalization moved a thousand
# cells, or the router began the whole block again).

# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report build/$level/reports/eco.rpt

# extracted parasitics at every corner; the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/eco_before.spef
foreach eco_corner $corners {
  read_spef -corner $eco_corner build/$level/eco_before.spef
}
set_propagated_clock [all_clocks]
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}

# Each endpoint under the hold target gets one cell of its path swapped to the next slower
# threshold (SLVT to LVT, LVT to RVT): the cell nearest the endpoint, the launching flop last, whose
# swap improves the endpoint and keeps the setup slack through the cell above the setup target. A
# swap that does neither is undone. Clock nets and their cells are left alone here; the clock-edge
# step below may swap a leaf buffer and a capturing flop.
set hold_target 4.0
set setup_target 5.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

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

proc worst_hold {} {
  sta::worst_slack_cmd min
}

set swapped {}
set failed {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target \
               -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  puts [format "eco round %d: %d endpoints under %.1f ps of hold slack" $round [llength $paths] $hold_target]
  if {![llength $paths]} {
    break
  }
  # names only: a path found before a swap is not valid after it
  set entries {}
  foreach path $paths {
    set candidates {}
    # a path lists its pins from the endpoint back to the clock source; the launching flop's clock
    # pin ends its data part (run S6's hop took the launching flop first while the list was reversed)
    foreach pin [[$path path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin != "NULL" && [$db_pin getNet] != "NULL" && [[$db_pin getNet] getSigType] == "CLOCK"
          && [get_property $pin direction] == "input"} {
        break
      }
      if {[get_property $pin direction] != "output"} {
        continue
      }
      if {$db_pin == "NULL" || [$db_pin getNet] == "NULL" || [[$db_pin getNet] getSigType] == "CLOCK"} {
        continue
      }
      # the launching flop too, last: a chain hop has no other cell
      if {[[[$db_pin getInst] getMaster] getType] != "CORE"} {
        continue
      }
      lappend candidates [get_full_name $pin]
    }
    lappend entries [list [get_full_name [$path pin]] $candidates]
  }
  unset paths

  set changed 0
  foreach entry $entries {
    lassign $entry endpoint candidates
    if {[dict exists $failed $endpoint]} {
      continue
    }
    set end_pin [get_pins $endpoint]
    set before_slack [get_property $end_pin slack_min]
    if {$before_slack >= $hold_target} {
      continue
    }
    set done 0
    foreach name $candidates {
      set pin [get_pins $name]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [swap_master $inst $::slower]
      if {$master == ""} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      set after_slack [get_property $end_pin slack_min]
      set setup_slack [get_property $pin slack_max]
      if {$after_slack > $before_slack && $setup_slack >= $setup_target} {
        dict set swapped [$inst getName] [list [$old getName] [$master getName]]
        puts [format "eco: %s %s to %s, %s hold %.2f to %.2f ps, setup through it %.2f ps" [$inst getName] \
          [$old getName] [$master getName] $endpoint $before_slack $after_slack $setup_slack]
        set done 1
        incr changed
        break
      }
      $inst swapMaster $old
    }
    if {!$done} {
      dict set failed $endpoint 1
      puts "eco: no swap helps $endpoint ([format %.2f $before_slack] ps)"
    }
  }
  if {!$changed} {
    break
  }
}

# An endpoint that no data-path swap brought to the hold target (run S6: the scan hop
# g_slot[35].transmit[4] to g_slot[32].transmit[4] of the head table, -0.95 ps at FF, whose launching
# flop and delay cell were RVT already) moves its clock edges instead: the leaf clock buffer of the
# launching flop takes a slower threshold, which launches that leaf's flops later, and the capturing
# flop a faster one. Each swap stands only if the endpoint improves, no pin of the cells it retimes
# (every load of the leaf, or the capturing flop) ends below the hold or setup target unless it was
# below already and gets no worse, and the clock pins of the leaf stay under the specification's clock
# slew limit at TT, or get no worse where they were over it.
set clock_slew_limit 60.0
set clock_slew_corner tt

# hold and setup slack of every pin of the cells, and the slew of the clock pins at the slew corner
proc scope_state {cells slew_pins} {
  set state {}
  foreach cell $cells {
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
  }
  foreach pin $slew_pins {
    dict set state slew:[get_full_name $pin] [corner_slew $pin $::clock_slew_corner]
  }
  return $state
}

# A swap keeps each pin of its scope at the targets, or no worse than it was; the clock pins under
# the slew limit, or no worse than they were. Returns the worst figures after it, or "" if it fails.
proc scope_kept {before after} {
  set hold 1e9
  set setup 1e9
  set slew 0.0
  dict for {name value} $after {
    set old [dict get $before $name]
    if {[string match slew:* $name]} {
      if {$value > max($::clock_slew_limit, $old)} {
        puts [format "eco:   kept no: %s %.1f to %.1f ps" $name $old $value]
        return ""
      }
      set slew [expr {max($slew, $value)}]
      continue
    }
    lassign $value a b
    lassign $old a0 b0
    if {$a < min($::hold_target, $a0) || $b < min($::setup_target, $b0)} {
      puts [format "eco:   kept no: %s hold %.2f to %.2f, setup %.2f to %.2f ps" $name $a0 $a $b0 $b]
      return ""
    }
    set hold [expr {min($hold, $a)}]
    set setup [expr {min($setup, $b)}]
  }
  return [list $hold $setup $slew]
}

# the worst slew of a pin at one corner
proc corner_slew {pin corner} {
  set keys(-corner) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set s [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {$s > $worst} {
        set worst $s
      }
    }
  }
  return $worst
}

# the clock pin of a flop and the loads of the net that drives it
proc clock_pin {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "CLOCK" && [$iterm isInputSignal]} {
      return [get_pins [get_full_name $cell]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc leaf_loads {clock_pin} {
  get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"
}

set clock_swaps 0
foreach endpoint [dict keys $failed] {
  set end_pin [get_pins $endpoint]
  if {[get_property $end_pin slack_min] >= $hold_target} {
    continue
  }
  # the launching flop: the first clock pin on the way back from the endpoint
  set path [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
  set start_cell ""
  foreach pin [[$path path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin != "NULL" && [$db_pin getNet] != "NULL" && [[$db_pin getNet] getSigType] == "CLOCK"
        && [get_property $pin direction] == "input"} {
      set start_cell [get_cells -of_objects $pin]
      break
    }
  }
  unset path
  if {$start_cell eq ""} {
    puts "eco: $endpoint starts at a port, no clock edge to move"
    continue
  }
  set capture_cell [get_cells -of_objects $end_pin]
  set start_clock [clock_pin $start_cell]
  set capture_clock [clock_pin $capture_cell]
  if {$start_clock eq "" || $capture_clock eq ""} {
    puts "eco: no clock pin found on the flops of $endpoint"
    continue
  }
  set leaf_driver [get_pins -of_objects [get_nets -of_objects $start_clock] -filter "direction==output"]
  set leaf_cell [get_cells -of_objects $leaf_driver]
  set leaf_pins [leaf_loads $start_clock]
  set leaf_cells [get_cells -of_objects $leaf_pins]
  foreach move [list [list $leaf_cell $slower $leaf_cells $leaf_pins] \
                  [list $capture_cell $faster [list $capture_cell] [leaf_loads $capture_clock]] \
                  [list $leaf_cell $slower $leaf_cells $leaf_pins]] {
    lassign $move cell order scope slew_pins
    set before_slack [get_property $end_pin slack_min]
    if {$before_slack >= $hold_target} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [swap_master $inst $order]
    if {$master == ""} {
      puts "eco:   [get_full_name $cell] has no [expr {$order eq $slower ? {slower} : {faster}}] threshold"
      continue
    }
    set state_before [scope_state $scope $slew_pins]
    set old [$inst getMaster]
    $inst swapMaster $master
    set after_slack [get_property $end_pin slack_min]
    set kept [scope_kept $state_before [scope_state $scope $slew_pins]]
    if {$after_slack > $before_slack && $kept ne ""} {
      lassign $kept hold_after setup_after slew_after
      if {[dict exists $swapped [$inst getName]]} {
        set old_name [lindex [dict get $swapped [$inst getName]] 0]
      } else {
        set old_name [$old getName]
      }
      dict set swapped [$inst getName] [list $old_name [$master getName]]
      incr clock_swaps
      puts [format "eco: clock edge %s %s to %s, %s hold %.2f to %.2f ps; its scope hold %.2f, setup %.2f ps, clock slew %.1f ps" \
        [$inst getName] [$old getName] [$master getName] $endpoint $before_slack $after_slack \
        $hold_after $setup_after $slew_after]
    } else {
      puts [format "eco:   %s to %s undone, %s hold %.2f to %.2f ps" [get_full_name $cell] [$master getName] \
        $endpoint $before_slack $after_slack]
      $inst swapMaster $old
    }
  }
  puts [format "eco: %s hold %.2f ps after its clock-edge swaps" $endpoint [get_property $end_pin slack_min]]
}
puts "eco: $clock_swaps clock-edge swaps"

# Setup misses left by the global route's last pass (run P9: an input path whose hold buffers the
# final route lengthened) take faster thresholds on their data path, as long as the hold slack
# through each swapped cell stays at the hold target.
set setup_paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 \
                   -endpoint_path_count 1 -sort_by_slack]
set setup_entries {}
foreach path $setup_paths {
  set candidates {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin == "NULL" || [$db_pin getNet] == "NULL" || [[$db_pin getNet] getSigType] == "CLOCK"} {
      continue
    }
    lappend candidates [get_full_name $pin]
  }
  lappend setup_entries [list [get_full_name [$path pin]] $candidates]
}
unset setup_paths
foreach entry $setup_entries {
  lassign $entry endpoint candidates
  set end_pin [get_pins $endpoint]
  foreach name $candidates {
    set before_slack [get_property $end_pin slack_max]
    if {$before_slack >= 0} {
      break
    }
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [swap_master $inst $::faster]
    if {$master == ""} {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    set after_slack [get_property $end_pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$after_slack > $before_slack && $hold_slack >= $hold_target} {
      dict set swapped [$inst getName] [list [$old getName] [$master getName]]
      puts [format "eco: %s %s to %s, %s setup %.2f to %.2f ps, hold through it %.2f ps" [$inst getName] \
        [$old getName] [$master getName] $endpoint $before_slack $after_slack $hold_slack]
    } else {
      $inst swapMaster $old
    }
  }
  puts [format "eco: %s setup %.2f ps after its swaps" $endpoint [get_property $end_pin slack_max]]
}

puts "eco: [dict size $swapped] cells swapped, [dict size $failed] endpoints without a helping swap"
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

# The setup figure in this session is reported only: after the trial swaps and undos it can be wrong
# (run T10: -1543 ps here, +0.69 ps in a fresh session with the same swaps), so the stage's verdict is
# taken by flow/eco_apply.tcl on the swapped database.
puts [format "eco: worst setup %.2f ps in this session" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Extraction drops the router's patches from the database held in this session (run S5: 12,509
# min-area misses on M2 in the routing check), so the swaps are written out and applied to the
# routed database in a session of their own (flow/eco_apply.tcl).
set swaps [open $::env(SWAPS) w]
dict for {name masters} $swapped {
  puts $swaps [list $name [lindex $masters 1]]
}
close $swaps
