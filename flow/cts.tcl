source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report build/$level/reports/cts.rpt

# The SRAMs come off the tree while it is built and go back on an early branch, so that the
# tree builder does not balance them against the partitions' internal latency.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memory_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# The partitions' clock pins come off too. The tree builder leaves them unbalanced, so each
# clock gets its own trunk to the eight pins below.
set partition_clocks {core_clk ring_clk scan_clk}
set partition_pins {}
if {$level == "sch_top"} {
  foreach clock $partition_clocks {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && ![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend partition_pins $clock $iterm
        $iterm disconnect
      }
    }
  }
}

# The partition's clock muxes keep their places beside the clock pins: the tree builder otherwise moves
# them to the middle of their sinks (85 um on the first P7 tree). Each mux, and the gate that joins
# scan_clk and test_mode, drives a BUFx24 beside it, since the tree builder leaves the wire to its
# root unbuffered (AO21x2 into 17 fF: 145 ps of slew on a P7 trial). A second BUFx24 at the centre of
# the sinks is the tree's root: rooted at the edge, the clock-gated subtrees came 80 ps after the
# ungated flops and hold repair ran out of buffers.
if {$level == "sch_port"} {
  set clock_roots {}
  foreach clock {core_clk ring_clk port_clk scan_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regsub {^AO21x1_} [[$inst getMaster] getName] AO21x2_ stronger]} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
      }
      lappend clock_roots $inst
    }
  }
  set root_buffers {}
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  proc add_root_buffer {net name x y} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
  }
  set ::buffer_master $buffer_master
  foreach inst $clock_roots {
    set net [[$inst findITerm Y] getNet]

    # centre of the sinks, where the tree starts, as it did with the mux there (runs P5 and P6)
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    lassign [$inst getLocation] x y
    set name [$net getName]_root
    lappend root_buffers [add_root_buffer $net $name $x $y]
    if {$count > 8} {
      set centre [add_root_buffer [$block findNet ${name}_net] ${name}_centre \
        [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      lappend root_buffers $centre
    }
  }
  global_connect
  detailed_placement
  foreach inst [concat $clock_roots $root_buffers] {
    $inst setPlacementStatus FIRM
  }
}

# clock wires on the upper layers, whose resistance is a third of the platform's default
set clock_layer [expr {$level == "sch_top" ? "M6" : "M5"}]
set_wire_rc -clock -layer $clock_layer
# The partition's tree is built of SLVT buffers: in LVT its flops came 320 to 435 ps after the pin on
# the P7 trials, in SLVT 268 to 369.
if {$level == "sch_port"} {
  set root_buffer BUFx12_ASAP7_75t_SL
  set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
} else {
  set root_buffer BUFx12_ASAP7_75t_L
  set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
clock_tree_synthesis -sink_clustering_enable -balance_levels \
  -root_buf $root_buffer -buf_list $tree_buffers -repair_clock_nets
set_propagated_clock [all_clocks]

# each SRAM goes on the nearest buffer one level above the leaves of its own tree
proc tree_buffers {net level} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    set next [$out getNet]
    if {$next == "NULL"} {
      continue
    }
    lappend found [list $inst $level]
    lappend found {*}[tree_buffers $next [expr {$level + 1}]]
  }
  return $found
}
foreach entry $memory_pins {
  lassign $entry pin net
  set buffers [tree_buffers $net 0]
  set deepest 0
  foreach buffer $buffers {
    set deepest [expr {max($deepest, [lindex $buffer 1])}]
  }
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer $buffers {
    lassign $buffer inst buffer_level
    if {$buffer_level != max(0, $deepest - 1)} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set branch [expr {$best == "" ? $net : [[$best findITerm Y] getNet]}]

  # a buffer of its own keeps the SRAM's pin and wire off the leaves' input slew
  set memory [$pin getInst]
  set name [string map {. _ / _} [$memory getName]]_clock
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set pin_box [$pin getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts "memory [$memory getName] clock from [$branch getName]"
}

# Trunk of one clock to the partitions: the pins sit in a row at one pitch, so a binary tree with
# its buffers at the midpoints of each half has equal wires at every level.
proc add_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc build_trunk {clock pins y level input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  foreach pin $pins {
    lappend xs [expr {double([[$pin getBBox] xCenter]) / $dbu}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set name ${clock}_trunk_${level}_[expr {int($x)}]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {[llength $pins] == 1} {
    add_buffer $name BUFx8_ASAP7_75t_L $x $y $input $output
    [lindex $pins 0] connect $output
    return
  }
  # the two upper levels drive wires of a quarter and an eighth of the die
  add_buffer $name [expr {$level < 2 ? "BUFx24_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}] $x $y $input $output
  set sorted [lsort -command [list compare_x $dbu] $pins]
  set half [expr {[llength $sorted] / 2}]
  build_trunk $clock [lrange $sorted 0 [expr {$half - 1}]] $y [expr {$level + 1}] $output
  build_trunk $clock [lrange $sorted $half end] $y [expr {$level + 1}] $output
}
proc compare_x {dbu a b} {
  expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
}

# trunks run in the channel between the partitions and the band
if {$level == "sch_top"} {
  set channel_y 0
  foreach pin [dict get $partition_pins core_clk] {
    set channel_y [expr {max($channel_y, double([[[$pin getInst] getBBox] yMax]) / $dbu + 4.0)}]
  }
  dict for {clock pins} $partition_pins {
    build_trunk $clock $pins $channel_y 0 [[$block findBTerm $clock] getNet]
  }
  global_connect
}
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# The partitions' flops and the top's flops of each clock meet at the slow corner. The partition's
# internal latency is the midpoint of the clock tree path in its slow view.
proc view_latency {clock} {
  set file [open $::port_views/sch_port_ss.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}
proc partition_arrival {clock} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins [get_pins u_port_*/$clock]
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrivals $clock ss]}]
  }
  return [expr {$total / [llength $pins] + [view_latency $clock]}]
}
proc top_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means ss]
}
proc balance {clock} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set count 0
  set first_sign 0
  while {1} {
    estimate_parasitics -placement
    set partitions [partition_arrival $clock]
    set top [top_arrival $clock]
    set difference [expr {($partitions - $top) * 1e12}]
    puts [format "balance %s: partitions %.1f ps, top %.1f ps" $clock [expr {$partitions * 1e12}] [expr {$top * 1e12}]]
    set sign [expr {$difference > 0 ? 1 : -1}]
    if {$first_sign == 0} {
      set first_sign $sign
    }
    if {abs($difference) < 10.0 || $sign != $first_sign || $count >= 40} {
      break
    }

    # a delay buffer in front of whichever side is early
    set loads [list]
    set side [expr {$difference > 0 ? "top" : "trunk"}]
    foreach iterm [$port_net getITerms] {
      set name [[$iterm getInst] getName]
      set on_trunk [expr {[string match ${clock}_trunk_* $name] || [string match ${clock}_balance_trunk_* $name]}]
      if {$on_trunk == ($side == "trunk")} {
        lappend loads [get_pins [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
      }
    }
    set load [[sta::sta_to_db_pin [lindex $loads 0]] getInst]
    lassign [$load getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$port_net getName]] -load_pins $loads \
      -buffer_name ${clock}_balance_${side}_$count -net_name ${clock}_balance_${side}_${count}_net \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr count
  }
}
if {$level == "sch_top"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach clock $partition_clocks {
    balance $clock
  }
  global_connect
  detailed_placement
}
write_db build/$level/4_1_tree.odb

# setup first, then hold with a margin for the flat view across the hierarchy
if {$level == "sch_top"} {
  source flow/south_nets.tcl
}
estimate_parasitics -placement
# The partition keeps 20 ps for the detailed route, which took 19 ps from the gate engine's time
# compare on P6 (run S3).
repair_timing -setup -setup_margin [expr {$level == "sch_port" ? 20 : 0}] -repair_tns 100
# The top's MAC inputs need about 200 ps of delay each at the fast corner, because the partition
# captures them behind its own tree, so the platform's delay cells serve the top's hold repair.
if {$level == "sch_top"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# timing with the tree at each corner
estimate_parasitics -placement
tee -file $report {report_clock_skew}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}

write_db $::env(OUTPUT)
