# The timing model would add the clock drivers' delay to every arc, so the constraints leave them out.
set ::abstract_views 1
source flow/setup.tcl

set views $::env(VIEWS)
file mkdir $views
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sch_port.lef
}

# The floorplan has no placed cells, so the views get a rough placement of their own, which is not
# saved: the initial placement, and the port buffers and net repair of the placement stage. Without
# them the tree below cannot be built, and the model reads scan_en's thousands of loads as 11 pF.
if {[file tail $::env(INPUT)] == "floorplan.odb"} {
  global_placement -skip_nesterov_place
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
  estimate_parasitics -placement
  repair_design
}

# Before its own tree the partition drives thousands of clock pins from one cell, which the model
# reads as up to 10 ns of insertion. A tree is built here for the views only and is not saved.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one corner a session
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sch_port_$corner $views/sch_port_$corner.lib
