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

# one corner a session, since with several loaded every view gets the slow clock-to-output
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
