source flow/setup.tcl

# Every switching port gets a buffer beside its pin (run S1: 129 partition ports met logic with none),
# which also gives the top a strong driver on each long net out of the partition. The top's south
# ports get theirs in the port rows below the partitions.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# repair buffers get their supplies from the rules of the power stage
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner
estimate_parasitics -placement
set report build/$level/reports/place.rpt
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}
tee -file $report -append -quiet {report_cell_usage}

write_db $::env(OUTPUT)
