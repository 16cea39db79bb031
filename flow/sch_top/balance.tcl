# Clock balance of the routed top on its extraction, by threshold swaps on the trunk buffers and on the
# top's own balance buffers, so that no wire changes. The tree stage balances on placement estimates:
# on the routed T10 the eight core_clk partition pins came 228.9 to 268.0 ps after the clock pin at SS
# (39 ps apart, from the trunk's two halves), and the partitions' flops, with the partition's measured
# latency added, about 48 ps after the top's flops on average (record T10). A probe on T10 closed the pin
# spread to 5.7 ps with five swaps on trunk buffers.
#
# For each clock of the partitions: first the partitions' mean (pins plus the partition's latency)
# against the top's flops' mean, by moves on buffers that every pin or every top flop sees (the trunk's
# head and its balance buffers, each trunk level as a whole, the top's balance buffers); then the pins'
# spread, by moves on single trunk buffers. Each move is one threshold step (SLVT, LVT, RVT) and stays
# only if its figure improves. The swaps are written out and applied to the routed database in a session
# of their own (flow/eco_apply.tcl), which also gives the setup verdict on the swapped database.
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set report build/$level/reports/balance.rpt

# Extracted parasitics, read back from SPEF. BALANCE_PARASITICS=placement takes the placement estimate
# for a trial on an unrouted database, also through SPEF: with the estimate held in the session, a
# threshold swap dropped the wire of the nets at the swapped cell, and a swap and its undo left a trunk
# pin 26 ps early (a trial on the placed top), where through SPEF the undo gives the figure back exactly.
if {[info exists ::env(BALANCE_PARASITICS)] && $::env(BALANCE_PARASITICS) == "placement"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement -spef_file build/$level/balance_before.spef
  read_spef build/$level/balance_before.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef build/$level/balance_before.spef
  read_spef build/$level/balance_before.spef
}
set_propagated_clock [all_clocks]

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

# the first value of a {corner seconds} dict, in ps: this session has one corner
proc first_ps {corners} {
  expr {[lindex [dict values $corners] 0] * 1e12}
}

# the partition's mean register latency from its pin at SS, from flow/latency.tcl
proc partition_latency {clock} {
  set file [open $::port_views/sch_port_ss.latency]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] == $clock} {
      return [lindex $line 2]
    }
  }
  error "the partition's latency file has no line for $clock"
}

# clock arrival at each partition pin, in ps
proc pin_arrivals {clock} {
  # a full update: the arrivals found for one vertex alone are not updated after a swap
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins u_port_*/$clock] {
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals $clock]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend values [first_ps [dict get $arrivals $clock]]
  }
  if {[llength $values] != 8} {
    error "$clock reaches [llength $values] partition pins, not 8"
  }
  return $values
}
proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
# the partitions' flops' mean minus the top's flops' mean, less the lead that the top keeps, in ps.
# core_clk's top leads by 10 ps. On R4 the balance stage left the means 2.8 ps apart (partitions 572.6
# ps, top 575.4 ps), and flat the top's latest register set the insertion at 648.7 ps, the partitions'
# latest 639.4 ps. The edits of record E1, the trunk back to SLVT (partitions 537.0 ps here) and two
# top balance buffers of 22.3 to 26.6 ps out, leave the top about 10 ps ahead by this measure, and gave
# 603.0 ps in STA on R4's parasitics, with flat hold in func at FF +2.0 ps. The tree stage builds the
# lead in (flow/sch_top/cts.tcl), so the moves below only hold it.
set ::top_lead_ps {core_clk 10.0 ring_clk 0.0 scan_clk 0.0}
proc difference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![llength $pins]} {
    error "$clock reaches no register of the top"
  }
  set top [first_ps $means]
  set partitions [expr {[mean [pin_arrivals $clock]] + [partition_latency $clock]}]
  return [list [expr {$partitions - $top - [dict get $::top_lead_ps $clock]}] $partitions $top]
}

set swapped {}
# one move: one threshold step on each of the cells, or none if a cell has no such step
proc try_move {cells order} {
  set undo {}
  foreach inst $cells {
    set master [swap_master $inst $order]
    if {$master == ""} {
      foreach entry $undo {
        lassign $entry done old
        $done swapMaster $old
      }
      return ""
    }
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  return $undo
}
proc undo_move {undo} {
  foreach entry $undo {
    lassign $entry inst old
    $inst swapMaster $old
  }
}
proc keep_move {undo} {
  foreach entry $undo {
    lassign $entry inst old
    dict set ::swapped [$inst getName] [[$inst getMaster] getName]
  }
}
proc names {cells} {
  set found {}
  foreach inst $cells {
    lappend found [$inst getName]
  }
  return $found
}
proc trunk_cells {clock pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match ${clock}_$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}

foreach clock {core_clk ring_clk scan_clk} {
  set head [trunk_cells $clock trunk_head]
  set level_0 [concat [trunk_cells $clock trunk_0_*_west] [trunk_cells $clock trunk_0_*_east]]
  set repeaters [trunk_cells $clock trunk_0_*_repeater]
  set level_1 [trunk_cells $clock {trunk_1_*}]
  set level_2 [trunk_cells $clock {trunk_2_*}]
  set trunk_balance [trunk_cells $clock balance_trunk_*]
  set top_balance [trunk_cells $clock balance_top_*]
  if {![llength $head] || [llength $level_0] != 2 || [llength $repeaters] != 2} {
    error "$clock: trunk not found (head [llength $head], level 0 [llength $level_0], repeaters [llength $repeaters])"
  }

  # the pins' spread first, by single trunk buffers below the head, then the mean, by moves that every
  # pin or every top flop sees alike. In the other order the spread moves on T12 slowed the trunk after
  # the mean had closed, and left the partitions' flops 18.3 ps after the top's at SS.
  lassign [difference $clock] start partitions top
  puts [format "balance %s: before, partitions %.1f ps, top %.1f ps, difference from the lead %.1f ps, pins %.1f ps apart" \
    $clock $partitions $top $start [spread [pin_arrivals $clock]]]
  set singles [concat $level_0 $repeaters $level_1 $level_2]
  set now [spread [pin_arrivals $clock]]
  for {set step 0} {$step < 12 && $now >= 3.0} {incr step} {
    set best ""
    set best_value $now
    foreach inst $singles {
      foreach order [list $faster $slower] {
        set undo [try_move [list $inst] $order]
        if {$undo eq ""} {
          continue
        }
        set value [spread [pin_arrivals $clock]]
        undo_move $undo
        if {$value < $best_value - 0.5} {
          set best [list $inst $order]
          set best_value $value
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst order
    keep_move [try_move [list $inst] $order]
    puts [format "balance %s: %s %s, pins %.1f to %.1f ps apart" $clock [$inst getName] \
      [expr {$order eq $faster ? "faster" : "slower"}] $now $best_value]
    set now $best_value
  }

  lassign [difference $clock] now partitions top
  puts [format "balance %s: partitions %.1f ps, top %.1f ps, difference %.1f ps, pins %.1f ps apart" \
    $clock $partitions $top $now [spread [pin_arrivals $clock]]]
  set moves {}
  foreach inst [concat $head $trunk_balance] {
    lappend moves [list trunk [list $inst]]
  }
  foreach group [list $level_0 $repeaters $level_1 $level_2] {
    if {[llength $group]} {
      lappend moves [list trunk $group]
    }
  }
  foreach inst $top_balance {
    lappend moves [list top [list $inst]]
  }
  for {set pass 0} {$pass < 2 && abs($now) >= 5.0} {incr pass} {
    foreach move $moves {
      if {abs($now) < 5.0} {
        break
      }
      lassign $move side cells
      # partitions late: the trunk faster or the top slower; early: the other way
      set order [expr {($now > 0) == ($side == "trunk") ? $faster : $slower}]
      set undo [try_move $cells $order]
      if {$undo eq ""} {
        continue
      }
      lassign [difference $clock] after partitions top
      if {abs($after) < abs($now)} {
        keep_move $undo
        puts [format "balance %s: %s %s, difference %.1f to %.1f ps" $clock [names $cells] \
          [expr {$order eq $faster ? "faster" : "slower"}] $now $after]
        set now $after
      } else {
        undo_move $undo
      }
    }
  }

  lassign [difference $clock] after partitions top
  set line [format "balance %s: partitions %.1f ps, top %.1f ps, difference %.1f ps, pins %.1f ps apart" \
    $clock $partitions $top $after [spread [pin_arrivals $clock]]]
  puts $line
  set file [open $report a]
  puts $file $line
  puts $file "  pins: [lmap value [pin_arrivals $clock] {format %.1f $value}]"
  close $file
}

tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
puts "balance: [dict size $swapped] cells swapped"
set swaps [open $::env(SWAPS) w]
dict for {name master} $swapped {
  puts $swaps [list $name $master]
}
close $swaps
