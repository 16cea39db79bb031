source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mac clock
create_clock -name port_clk -period 6400 [get_ports port_clk]
set_clock_uncertainty -setup 160 [get_clocks port_clk]
set_clock_uncertainty -hold 10 [get_clocks port_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode
if {![info exists ::test_pins_free]} {
  # test_mode low keeps every clock mux on its functional clock and the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
  # scan_en low keeps every scan flop on D and every clock gate on its functional enable
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# abstract views are written without the clock drivers, because write_timing_model adds their delay to every arc
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk ring_clk scan_clk}]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# north, crossbar, grant lane and gate-list sram
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {req_* gcl_* time_*}]
set core_outputs [get_ports -filter "direction == output" {req_* gnt_* gcl_*}]
set_input_delay {*}$core_outside -max 750 $core_inputs
set_input_delay {*}$core_outside -min 30 $core_inputs
set_output_delay {*}$core_outside -max 750 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# south, mac
# the MAC keeps its 2.5 ns at the chip pins, and the top takes 60% of the rest of the period
set port_outside [at_mean_arrival port_clk]
# The flow counts the MAC inputs from the port_clk pin: the top has no port_clk register, so its
# budget for them starts at the pin, and the partition holds them for its own tree's latency.
set mac_outside [expr {[info exists ::pin_budget_inputs] ? [list -clock port_clk] : $port_outside}]
set_input_delay {*}$mac_outside -max 4840 [get_ports mac_status_*]
set_input_delay {*}$mac_outside -min 30 [get_ports mac_status_*]
set_output_delay {*}$port_outside -max 4840 [get_ports mac_hold]
set_output_delay {*}$port_outside -min 0 [get_ports mac_hold]

# west and east, register ring
# the ring keeps its 4.5 ns at the chip pins, and the top takes 60% of the rest of the period
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 7800 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 30 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 7800 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# mac and core crossings
# port_clk and core_clk are asynchronous. Every path between them ends on a synchronizer or on a status
# FIFO word that the Gray pointers hold stable, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# read pointer, port-down and hold synchronizers in the other direction
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# ring and core crossings
# ring_clk and core_clk are asynchronous. Every path between them is a ring node's request, acknowledge
# or held data, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same handshake in the other direction
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# raw resets
if {![info exists ::test_pins_free]} {
  # The resets are asynchronous and reach only reset synchronizers. The partition takes 40% of the
  # core period that the top allows their release, and removal is left to the synchronizers.
  set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
}

# scan ports
if {![info exists ::test_pins_free]} {
  # scan_in and scan_out carry no functional data while scan_en is low. They are bounded by what
  # shift leaves the partition of a 100 MHz cycle, and their hold is checked in shift.
  set_max_delay -ignore_clock_latency 2200 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  # same bound on the chain outputs
  set_max_delay -ignore_clock_latency 2200 -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
