# The flow closes both modes in one pass. test_mode and scan_en stay free, the raw resets are left to
# sign-off, and scan_clk is timed beside the functional clocks.
set ::test_pins_free 1
# The MAC and chain inputs are held for the partition's own tree, since the top has no row at the
# south edge to delay them in (runs T2 and T3).
set ::pin_budget_inputs 1

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# functional clocks and interfaces
source [file join [file dirname [info script]] sch_port.func.sdc]

# scan_clk shares the clock muxes with the functional clocks but never runs with them
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk port_clk ring_clk}]

# test pins
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 7800 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 30 [get_ports scan_en]
set_input_delay -clock scan_clk -max 7800 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 30 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 7800 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
