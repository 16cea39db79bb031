set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]
if {$self_test} {
  set ::env(PLANTED_COPY) u_port_5
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

proc level_of {pin} {
  if {[regexp {^(u_port_\d+)/} $pin -> copy]} {
    return $copy
  }
  return top
}

proc crossing_of {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq "top" && $to eq "top"} {
    return "inside the top"
  } elseif {$from eq $to} {
    return "inside a partition"
  } elseif {$from eq "top"} {
    return "top to partition"
  } elseif {$to eq "top"} {
    return "partition to top"
  }
  return "partition to partition"
}

proc ps {value} {
  return [format %.1f $value]
}

# worst path of every endpoint, for one side of the checks
proc endpoint_slacks {side} {
  set worst {}
  set path_ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set end [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
      continue
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set clock [$path_end target_clk]
    set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    dict set worst $end [list $slack $start $clock]
  }
  return $worst
}

# worst, total negative and violators of one group of endpoints
proc summary {slacks} {
  set worst ""
  set total 0.0
  set violators 0
  set where ""
  dict for {end record} $slacks {
    lassign $record slack start clock
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where $end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  return [list $worst $total $violators $where]
}

proc split_by {slacks key} {
  set groups {}
  dict for {end record} $slacks {
    lassign $record slack start clock
    switch $key {
      clock { set name $clock }
      crossing { set name [crossing_of $start $end] }
      level { set name [expr {[level_of $end] eq "top" ? "sch_top" : "sch_port"}] }
    }
    dict set groups $name $end $record
  }
  return $groups
}

set failures {}
set rows {}
foreach side {max min} check {setup hold} {
  set slacks [endpoint_slacks $side]
  if {![dict size $slacks]} {
    lappend failures "no $check check was found, so nothing was timed"
    continue
  }
  set all($check) $slacks
  lassign [summary $slacks] worst total violators where
  lappend rows [list $check all all $worst $total $violators $where]
  if {$worst < 0} {
    lappend failures "$check: worst [ps $worst] ps at $where, $violators endpoints below zero"
  }
  foreach key {crossing clock} {
    set groups [split_by $slacks $key]
    set names [expr {$key eq "crossing" ? {"inside the top" "inside a partition" "top to partition"
      "partition to top" "partition to partition"} : [lsort -dictionary [dict keys $groups]]}]
    foreach name $names {
      if {[dict exists $groups $name]} {
        lassign [summary [dict get $groups $name]] worst total violators where
        lappend rows [list $check $key $name $worst $total $violators $where]
      }
    }
  }
}

# tables
puts ""
puts [format "%-6s %-24s %10s %12s %10s  %s" check group "worst ps" "TNS ps" violators "worst endpoint"]
foreach row $rows {
  lassign $row check key name worst total violators where
  set label [expr {$key eq "all" ? "every endpoint" : $name}]
  puts [format "%-6s %-24s %10s %12s %10d  %s" $check $label [ps $worst] [ps $total] $violators $where]
}
puts ""
foreach check {setup hold} {
  if {![info exists all($check)]} {
    continue
  }
  set levels [dict merge [dict create all $all($check)] [split_by $all($check) level]]
  dict for {level group} $levels {
    lassign [summary $group] worst total violators where
    puts "figure $check $level all [ps $worst] [ps $total] $violators $where"
    dict for {clock part} [split_by $group clock] {
      lassign [summary $part] worst total violators where
      puts "figure $check $level $clock [ps $worst] [ps $total] $violators $where"
    }
  }
}
puts "figures complete"

# worst path of each clock
foreach side {max min} check {setup hold} {
  if {![info exists all($check)]} {
    continue
  }
  puts "\nworst $check path of each clock group"
  report_checks -path_delay $side -group_path_count 1 -format full_clock -fields {slew cap fanout} -digits 1
}

if {$self_test} {
  set caught [expr {[llength $failures] && [level_of [lindex [summary $all(setup)] 3]] eq "u_port_5"}]
  if {$caught} {
    puts "SELF-TEST PASS: the slow copy u_port_5 fails flat timing ([lindex $failures 0])"
    exit 0
  }
  puts "SELF-TEST FAIL: the slow copy u_port_5 was not caught"
  exit 1
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ($mode, $corner_tag)"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "FLAT TIMING PASS ($mode, $corner_tag)"
