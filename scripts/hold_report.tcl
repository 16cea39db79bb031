set self_test [expr {"--self-test" in $argv || ([info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1")}]
set scripts [file dirname [file normalize [info script]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
set hold_limit 8.0

proc stop {message} {
  puts "HOLD REPORT FAIL: $message"
  exit 1
}

# inputs
foreach name {PORT_NETLIST TOP_NETLIST PORT_SPEF TOP_SPEF PORT_ODB TOP_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or names no readable file"
  }
  puts [format "%-13s %s" $name $::env($name)]
}

# Each run's output is shown as it comes and kept. A run that ends without its verdict line crashed
# or stopped on an error, and its figures are not used.
proc run {verdict command settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set lines {}
  set channel [open "|$command 2>@1"]
  while {[gets $channel line] >= 0} {
    puts $line
    lappend lines $line
  }
  catch {close $channel}
  foreach {name value} $settings {
    unset ::env($name)
  }
  if {![llength [lsearch -all -regexp $lines "^$verdict (PASS|FAIL)"]] || "figures complete" ni $lines} {
    stop "$command ended without its figures and verdict"
  }
  return [lsearch -all -inline -glob $lines "figure *"]
}

set planted_copy [expr {$self_test ? {PLANTED_COPY u_port_5} : {}}]
set planted_mix [expr {$self_test ? {PLANTED_MIX 1} : {}}]

# hold at TT, flat, in both modes
set holds {}
foreach mode {func shift} {
  set figures [run "FLAT TIMING" "sta -no_init -no_splash -threads $threads -exit $scripts/flat_timing.tcl" \
                 [concat [list CORNER tt MODE $mode] $planted_copy]]
  foreach line $figures {
    if {![regexp {^figure (setup|hold) (all|sch_top|sch_port) (\S+) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+) (\S+)$} \
            $line -> check level clock worst total violators endpoint]} {
      stop "unparsed line from flat timing: $line"
    }
    if {$check eq "hold" && $level ne "all"} {
      dict set holds $level $mode $clock [list $worst $violators $endpoint]
    }
  }
}

# hold-buffer area of each level's database
set areas {}
set figures [run "CELL MIX" "openroad -no_init -no_splash -exit $scripts/cell_mix.tcl" $planted_mix]
foreach line $figures {
  if {![regexp {^figure cells (sch_top|sch_port) ([0-9]+) ([0-9]+) ([0-9.]+) ([0-9.]+) ([0-9]+) ([0-9.]+) ([0-9.]+)$} \
          $line -> level cells slvt slvt_share area buffers buffer_area share]} {
    stop "unparsed line from cell mix: $line"
  }
  dict set areas $level [list $area $buffers $buffer_area $share]
}

# hand-off table
set failures {}
puts "\nTT hold slack and hold-buffer area of each level, timed flat"
puts [format "%-9s %-6s %-12s %10s %10s  %s" level mode clock "worst ps" violators "worst endpoint"]
foreach level {sch_port sch_top} {
  foreach mode {func shift} {
    if {![dict exists $holds $level $mode all]} {
      lappend failures "$level: no hold check was timed in $mode mode"
      continue
    }
    set clocks [dict get $holds $level $mode]
    foreach clock [concat all [lsort -dictionary [dict keys [dict remove $clocks all]]]] {
      lassign [dict get $clocks $clock] worst violators endpoint
      puts [format "%-9s %-6s %-12s %10.1f %10d  %s" $level $mode $clock $worst $violators $endpoint]
      if {$clock eq "all" && $worst < 0} {
        lappend failures "$level: hold $worst ps in $mode mode at $endpoint, $violators endpoints below zero"
      }
    }
  }
}
puts ""
puts [format "%-9s %12s %12s %14s %8s" level "hold buffers" "area um2" "cell area um2" "share %"]
foreach level {sch_port sch_top} {
  if {![dict exists $areas $level]} {
    lappend failures "$level: no hold-buffer area was measured"
    continue
  }
  lassign [dict get $areas $level] area buffers buffer_area share
  puts [format "%-9s %12d %12.1f %14.1f %8.2f" $level $buffers $buffer_area $area $share]
  if {$share >= $hold_limit} {
    lappend failures "$level: hold buffers are $share% of the cell area, limit under $hold_limit%"
  }
}

if {$self_test} {
  set slow [expr {[lsearch -regexp $failures {^sch_port: hold -[0-9.]+ ps in func mode at u_port_5/}] >= 0}]
  set heavy [expr {[lsearch -glob $failures "sch_port: hold buffers*"] >= 0}]
  if {$slow && $heavy} {
    puts "SELF-TEST PASS: the slow copy u_port_5 and the doctored partition database fail the hold report"
    exit 0
  }
  puts "SELF-TEST FAIL: the planted faults were not both caught"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
if {[llength $failures]} {
  puts "HOLD REPORT FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "HOLD REPORT PASS"
