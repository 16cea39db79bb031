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
# swap that does neither is undone. Clock nets and their cells are left alone.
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
    foreach pin [lreverse [[$path path] pins]] {
      if {[get_property $pin direction] != "output"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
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

# the setup target holds after all swaps, or the stage fails
if {[sta::worst_slack_cmd max] < 0} {
  puts "eco: setup missed after the swaps"
  exit 1
}

# Extraction drops the router's patches from the database held in this session (run S5: 12,509
# min-area misses on M2 in the routing check), so the swaps are written out and applied to the
# routed database in a session of their own (flow/eco_apply.tcl).
set swaps [open $::env(SWAPS) w]
dict for {name masters} $swapped {
  puts $swaps [list $name [lindex $masters 1]]
}
close $swaps
