source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# test_mode high puts scan_clk on every clock root and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds every reset inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n port_rst_n* ring_rst_n}]
# the functional clocks are stopped while the chains shift, and the partition views still list them as clock pins
set_case_analysis 0 [get_ports {core_clk port_clk* ring_clk}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# abstract views are written without the clock driver, because write_timing_model adds its delay to every arc
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_clk]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macros
# the SRAMs have a typical view only, so their delays carry twice the standard derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# partition view
# The timing model drops the derates of the partition's internal clock and data paths, so its hold
# checks take them here. At FF on T11 this brought u_port_4's core_clk inputs to within -12 to +4 ps of
# the flat netlist's reading, from 9 to 62 ps optimistic. Flat, no such cell exists.
set partition_views [get_lib_cells -quiet */sch_port]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_check 1.08 $partition_views
}

# test pins
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional pins
# the tester drives and strobes the functional pins at the scan rate, so they take the scan budgets
set functional_inputs [get_ports {req_data* time_* ring_in_* mac_status_*}]
set functional_outputs [get_ports {gnt_data* gnt_ready ring_out_* mac_hold*}]
set_input_delay {*}$scan_outside -max 4500 $functional_inputs
set_input_delay {*}$scan_outside -min 30 $functional_inputs
set_output_delay {*}$scan_outside -max 4500 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
