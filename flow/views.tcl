# The timing model would add the clock drivers' delay to every arc, so the constraints leave them out.
set ::abstract_views 1
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set views $::env(VIEWS)
file mkdir $views
# Fill, decap and tap cells have no Liberty view, so they are named by their LEF masters.
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$level.v
}

# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction under
# that corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef

# The model is timed on the extraction read back, not on the pins alone. Written without it, the FF
# view of P11 put core_clk 59 ps early at the registers and read hold into the partition 51 ps better
# than the flat netlist did (run T11).
read_spef $views/${level}_$corner.spef
# the tree's dummy loads drive nets without loads, which have no wire to extract
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count for $level at $corner"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
                       && [get_ports -quiet -of_objects $net] eq "")} {
      continue
    }
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  error "the extraction leaves [llength $unannotated] drivers of $level unannotated at $corner, first [lrange $unannotated 0 4]"
}

# one corner a session, since with several loaded every view gets the slow clock-to-output
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
