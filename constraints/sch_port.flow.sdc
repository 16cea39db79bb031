# The flow closes both modes in one pass. test_mode and scan_en stay free, the raw resets are left to
# sign-off, and scan_clk is timed beside the functional clocks.
set ::test_pins_free 1
# The MAC inputs are held for the partition's own tree, since the top has no port_clk register to
# count them from (runs T2 and T3).
set ::pin_budget_inputs 1

# Repair splits wide nets: a 72-load select in the gate engine's time compare took 145 ps on P6 (run S3).
set_max_fanout 24 [current_design]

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
# The chain inputs count from the partition's mean scan flop, as in the shift constraints: the top
# balances its scan flops to the partition's, so a chain input needs no delay cells (run S2 had
# asked for 317 ps of them in each of the partition's views).
set_input_delay {*}$scan_outside -max 7800 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 30 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 7800 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# shift budgets of the functional pins beside their functional ones, so that hold repair sees the
# ring and MAC inputs on scan_clk too (run S3: -12.0 ps on 53 ring inputs in shift)
set shift_inputs [get_ports -filter "direction == input" {req_* gcl_* time_*}]
set shift_outputs [get_ports -filter "direction == output" {req_* gnt_* gcl_*}]
set_input_delay {*}$scan_outside -add_delay -max 6000 $shift_inputs
set_input_delay {*}$scan_outside -add_delay -min 30 $shift_inputs
set_output_delay {*}$scan_outside -add_delay -max 6000 $shift_outputs
set_output_delay {*}$scan_outside -add_delay -min 0 $shift_outputs
set_input_delay {*}$scan_outside -add_delay -max 7800 [get_ports {mac_status_* ring_in_*}]
set_input_delay {*}$scan_outside -add_delay -min 30 [get_ports {mac_status_* ring_in_*}]
set_output_delay {*}$scan_outside -add_delay -max 7800 [get_ports {mac_hold ring_out_*}]
set_output_delay {*}$scan_outside -add_delay -min 0 [get_ports {mac_hold ring_out_*}]
