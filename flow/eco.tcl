# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report build/$level/reports/eco.rpt
set top_layer [expr {$level == "sch_top" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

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

# cells and places before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Cells in place stay locked while the new ones are legalized, so that only the nets of new and
# resized cells are routed again.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# A leaf clock buffer whose flops spread over more than 50 um (half perimeter) takes the next size:
# in run S4 a BUFx12 over 34 x 29 um gave 111.7 ps of clock slew at TT, against 60.
set stronger {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver == "" || [llength $xs] < 2 || ![dict exists $stronger [[$driver getMaster] getName]]} {
    continue
  }
  set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  if {$spread > 50.0} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
    puts [format "eco: %s to %s for flops over %.1f um" [$driver getName] [[$driver getMaster] getName] $spread]
  }
}

# slew and hold repaired on the extracted wires; the ports have their buffers from placement on
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# A margin of 12 ps put delay cells on 974 endpoints of P7 and its legalization moved 1,071 cells; 5 ps
# covers the difference between this extraction and sign-off's (under 1 ps on S4's misses).
repair_timing -hold -hold_margin 5 -max_buffer_percent [expr {$level == "sch_top" ? 25 : 10}]
repair_timing -setup -setup_margin 0

# resized cells may grow, so they are legalized with the new ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] != [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets of new, moved or resized cells are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt

# fill again before the router, as in the first pass
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc build/$level/reports/eco_drc.rpt \
  -droute_end_iter 20 -or_seed 1 -verbose 1
check_antennas -report_file build/$level/reports/eco_antenna.rpt

write_db $::env(OUTPUT)
