# the constraints take their port budgets from the built tree
set ::clock_tree_built 1
source flow/setup.tcl

set report build/$level/reports/final.rpt
set_propagated_clock [all_clocks]

# routed database, DEF for the GDS merge and the netlist
write_db $::env(OUTPUT)
write_def build/$level/final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] build/$level/final.v

# routed timing at the slow corner on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/final.spef
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append {report_clock_skew}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}
