# ECO on the routed top, after flow/sch_top/port_hold.tcl: hold in shift from the top's input ports
# into the partitions' pins. Sign-off times the shift mode with its three corners loaded at once, so
# at_mean_arrival takes another reference register than a session of one corner or the flow's merged
# constraints (run S18: u_gate_memory.gcl_rdata[147] at 454 ps, against [241] at 463 ps), and the
# paths from scan_in through one RVT input buffer into u_port_4 to u_port_7 missed hold at FF by up
# to 4.8 ps, unseen by the earlier stages. A port has no launching edge to move, so the partition's
# scan_clk pin is moved earlier instead: the buffers that drive it, nearest first, take the next
# faster threshold (RVT to LVT, LVT to SLVT). scan_clk is held low in the functional mode, so no
# functional path moves. A swap stands only if the partition's worst endpoint improves, no endpoint
# of the shift mode falls under its hold target that was not under it, none under it gets worse, and
# setup stays above its target. Like flow/eco.tcl, the session only proposes the swaps, and
# flow/eco_apply.tcl applies them in a fresh session.

set ::constraints_after_extraction 1
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report build/$level/reports/scan_hold.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/scan_hold_before.spef
foreach hold_corner $corners {
  read_spef -corner $hold_corner build/$level/scan_hold_before.spef
}

# the shift mode as sign-off reads it, every corner loaded
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}

# in ps, the session's time unit (the kit's Liberty), which find_timing_paths takes as given
set hold_target 4.0
set setup_target 5.0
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

# Paths launched in a partition are held to a target 15 ps higher. On R4 this stage's trunk-head swap
# left u_port_5's gcl_wdata outputs into u_gate_memory.write_data at +7.9 ps on the partition's views
# (S18, shift at SS), and the flat check read them at -7.4 ps: the views read these paths about 15 ps
# better than the flat netlist (record R4; record E1 gave the swap back).
set partition_margin 15.0

# hold slack in ps of every endpoint under its target
proc under_target {} {
  set state {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_target \
                  -group_path_count 5000 -endpoint_path_count 1] {
    dict set state [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
  }
  foreach path [find_timing_paths -path_delay min -from [get_cells u_port_*] \
                  -slack_max [expr {$::hold_target + $::partition_margin}] \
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
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup < $::setup_target} {
    return [format "setup %.2f ps" $setup]
  }
  return ""
}

# partitions with endpoints under the target on a path from a top input port
set partitions {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [lindex [[$path path] pins] end]
  set end [$path pin]
  if {![$start is_top_level_port] || [$end is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if {[[$inst getMaster] getName] != "sch_port"} {
    continue
  }
  dict lappend partitions [$inst getName] [get_full_name $end]
}
puts "scan_hold: [dict size $partitions] partitions with port paths under $hold_target ps in shift"

proc partition_worst {endpoints} {
  set worst 1e9
  foreach endpoint $endpoints {
    set worst [expr {min($worst, [get_property [get_pins $endpoint] slack_min])}]
  }
  return $worst
}

set swapped {}
dict for {partition endpoints} $partitions {
  # the buffers from the partition's scan_clk pin back toward the clock port, nearest first
  set chain {}
  set net [[$block findInst $partition] findITerm scan_clk]
  set net [$net getNet]
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  puts [format "scan_hold: %s worst %.2f ps on %d endpoints, scan_clk through %s" $partition \
    [partition_worst $endpoints] [llength $endpoints] [join [lmap cell $chain {$cell getName}] " "]]

  foreach inst $chain {
    set before_worst [partition_worst $endpoints]
    if {$before_worst >= $hold_target} {
      break
    }
    set master [swap_master $inst $faster]
    if {$master == "" || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set before [under_target]
    set old [$inst getMaster]
    $inst swapMaster $master
    set after_worst [partition_worst $endpoints]
    set reason [judge $before [under_target]]
    if {$after_worst > $before_worst && $reason eq ""} {
      dict set swapped [$inst getName] [$master getName]
      puts [format "scan_hold: %s %s to %s, %s worst %.2f to %.2f ps" [$inst getName] [$old getName] \
        [$master getName] $partition $before_worst $after_worst]
    } else {
      $inst swapMaster $old
      puts [format "scan_hold:   %s to %s undone, %s worst %.2f to %.2f ps %s" [$inst getName] \
        [$master getName] $partition $before_worst $after_worst $reason]
    }
  }
  puts [format "scan_hold: %s worst %.2f ps after its swaps" $partition [partition_worst $endpoints]]
}

puts "scan_hold: [dict size $swapped] cells swapped"
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5}

set swaps [open $::env(SWAPS) w]
dict for {name master} $swapped {
  puts $swaps [list $name $master]
}
close $swaps
