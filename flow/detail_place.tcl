source flow/setup.tcl

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
set report build/$level/reports/place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cell_usage >> $report
puts [exec cat $report | head -4]

write_db $::env(OUTPUT)
