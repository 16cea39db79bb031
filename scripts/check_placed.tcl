# constraints that match nothing are recorded while the flow's setup reads the design and its SDC
namespace eval unmatched {
  variable found {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unmatched::$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [::unmatched::COMMAND {*}$args]
    if {![llength $result]} {
      lappend ::unmatched::found "COMMAND $args"
    }
    return $result
  }]
}
source flow/setup.tcl

set block [ord::get_db_block]
set level $::env(LEVEL)
set failures 0
set listed {}

# misses that signoff/pending lists stay open
set pending {}
if {[file exists signoff/pending]} {
  set rows [open signoff/pending]
  foreach line [split [read $rows] "\n"] {
    if {[regexp "^check_placed/($level/\\S+)" $line -> key]} {
      lappend pending $key
    }
  }
  close $rows
}

proc verdict {ok item text} {
  set key "$::level/$item"
  set state [expr {$ok ? "PASS" : ($key in $::pending ? "OPEN" : "FAIL")}]
  puts [format "%-4s %-22s %s" $state $item $text]
  if {$state == "FAIL"} {
    incr ::failures
  } elseif {$state == "OPEN"} {
    lappend ::listed $key
  }
}

# constraints that match nothing
set count [llength $::unmatched::found]
verdict [expr {$count == 0}] unmatched "$count object queries match nothing"
foreach query [lrange $::unmatched::found 0 9] {
  puts "     $query"
}

# unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
# an empty report means none, and a report that does not parse counts as a failure
set count 0
set trimmed [string trim $setup_report]
if {$trimmed != "" && ![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $trimmed -> count]} {
  set count "an unparsed report of"
}
verdict [expr {$count == 0}] unconstrained "$count unconstrained endpoints"
if {$count} {
  puts [join [lrange [split [string trim $setup_report] "\n"] 0 10] "\n"]
}

# macros
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing || $y % $manufacturing} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [[$first getBBox] overlaps [$second getBBox]]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr {![llength $problems]}] macros "[llength $macros] macros, [llength $problems] problems"
foreach problem [lrange $problems 0 9] {
  puts "     $problem"
}

# placement legality
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal placement [expr {$legal ? "check_placement is clean" : $message}]

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    lappend problems "[$net getName] has no grid"
  }
  if {![llength [$net getBTerms]]} {
    lappend problems "[$net getName] has no supply pin"
  }
}
verdict [expr {![llength $problems]}] supplies "[llength $problems] unconnected supply pins or nets"
foreach problem [lrange $problems 0 9] {
  puts "     $problem"
}

foreach key $pending {
  if {$key ni $listed} {
    puts "FAIL $key passes, so its row in signoff/pending must go"
    incr failures
  }
}

if {$failures} {
  puts "$failures checks failed on $::env(INPUT)"
  exit 1
}
puts "no check failed on $::env(INPUT)"
