# An ECO's routed database timed at every corner (the top on the patched partition's views), and the
# final database, DEF, netlist and parasitics as the final stage writes them. The stage fails if
# setup or hold is missed.
set ::clock_tree_built 1
source flow/setup.tcl
set output_dir [file dirname $::env(OUTPUT)]

# the final database, DEF, netlist and parasitics, and the timing at every corner
set_propagated_clock [all_clocks]
write_db $::env(OUTPUT)
write_def $output_dir/final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] $output_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/final.spef
foreach eco_corner $corners {
  read_spef -corner $eco_corner $output_dir/final.spef
}
set report $output_dir/reports/final.rpt
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append {report_clock_skew}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: worst setup %.2f ps, worst hold %.2f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "eco: timing missed"
  file delete $::env(OUTPUT)
  exit 1
}
