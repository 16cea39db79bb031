source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# test_mode high puts scan_clk on every clock root and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds every reset inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n port_rst_n ring_rst_n}]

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

# test pins
# the tester keeps its 4.5 ns at the chip pins, and the top takes 60% of the rest of the period
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 7800 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 7800 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# pins to the top's registers
set core_inputs [get_ports -filter "direction == input" {req_* gcl_* time_*}]
set core_outputs [get_ports -filter "direction == output" {req_* gnt_* gcl_*}]
set_input_delay {*}$scan_outside -max 6000 $core_inputs
set_input_delay {*}$scan_outside -min 30 $core_inputs
set_output_delay {*}$scan_outside -max 6000 $core_outputs
set_output_delay {*}$scan_outside -min 0 $core_outputs

# pins to the chip's mac and ring pins
set_input_delay {*}$scan_outside -max 7800 [get_ports {mac_status_* ring_in_*}]
set_input_delay {*}$scan_outside -min 30 [get_ports {mac_status_* ring_in_*}]
set_output_delay {*}$scan_outside -max 7800 [get_ports {mac_hold ring_out_*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {mac_hold ring_out_*}]
