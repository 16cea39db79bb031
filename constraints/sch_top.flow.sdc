# The flow closes both modes in one pass. test_mode and scan_en stay free, the raw resets are left to
# sign-off, and scan_clk is timed beside the functional clocks.
set ::test_pins_free 1

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# functional clocks and interfaces
source [file join [file dirname [info script]] sch_top.func.sdc]

# scan_clk shares the clock muxes with the functional clocks but never runs with them
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk port_clk_* ring_clk}]

# test pins
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional pins in shift
# In shift the tester drives and strobes the functional pins at the scan rate (the shift mode's
# constraints). Without these budgets here the flow never saw those paths: run S13 missed hold by
# -20.1 ps at SS in shift from req_data into u_intake, which the flow had left unrepaired.
set functional_inputs [get_ports {req_data* time_* ring_in_* mac_status_*}]
set functional_outputs [get_ports {gnt_data* gnt_ready ring_out_* mac_hold*}]
set_input_delay {*}$scan_outside -max 4500 -add_delay $functional_inputs
set_input_delay {*}$scan_outside -min 30 -add_delay $functional_inputs
set_output_delay {*}$scan_outside -max 4500 -add_delay $functional_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $functional_outputs
