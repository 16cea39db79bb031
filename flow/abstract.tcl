# The timing model would add the clock drivers' delay to every arc, so the constraints leave them out.
set ::abstract_views 1
source flow/setup.tcl

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers build/sch_port/abstract/sch_port.lef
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
write_timing_model -library_name sch_port_$corner build/sch_port/abstract/sch_port_$corner.lib
