# The timing model would add the clock drivers' delay to every arc, so the constraints leave them out.
set ::abstract_views 1
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set views build/sch_port/views
file mkdir $views
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sch_port.lef
  write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] $views/sch_port.v
}

# the kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner == "ss"} {
  write_spef $views/sch_port.spef
}

# one corner a session, since with several loaded every view gets the slow clock-to-output
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sch_port_$corner $views/sch_port_$corner.lib
