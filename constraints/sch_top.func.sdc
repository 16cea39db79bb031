source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mac clocks
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name port_clk_$port -period 6400 [get_ports "port_clk\[$port\]"]
}
set_clock_uncertainty -setup 160 [get_clocks port_clk_*]
set_clock_uncertainty -hold 10 [get_clocks port_clk_*]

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
  # the tester holds scan_clk low, and the partition views still list it as a clock pin
  set_case_analysis 0 [get_ports scan_clk]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# abstract views are written without the clock drivers, because write_timing_model adds their delay to every arc
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk* ring_clk scan_clk}]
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

# north, queue manager
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 812 [get_ports req_data*]
set_input_delay {*}$core_outside -min 30 [get_ports req_data*]
set_output_delay {*}$core_outside -max 812 [get_ports {gnt_data* gnt_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {gnt_data* gnt_ready}]

# west, time bus
set_input_delay {*}$core_outside -max 560 [get_ports time_*]
set_input_delay {*}$core_outside -min 30 [get_ports time_*]

# west, register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 30 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# south, mac of each port
foreach port {0 1 2 3 4 5 6 7} {
  set mac_inputs [list "mac_status_valid\[$port\]" "mac_status_express\[$port\]" "mac_status_empty\[$port\]"]
  for {set bit [expr {14 * $port}]} {$bit < 14 * $port + 14} {incr bit} {
    lappend mac_inputs "mac_status_length\[$bit\]"
  }
  for {set bit [expr {24 * $port}]} {$bit < 24 * $port + 24} {incr bit} {
    lappend mac_inputs "mac_status_time\[$bit\]"
  }
  set port_outside [at_mean_arrival port_clk_$port]
  set_input_delay {*}$port_outside -max 2500 [get_ports $mac_inputs]
  set_input_delay {*}$port_outside -min 30 [get_ports $mac_inputs]
  set_output_delay {*}$port_outside -max 2500 [get_ports "mac_hold\[$port\]"]
  set_output_delay {*}$port_outside -min 0 [get_ports "mac_hold\[$port\]"]
}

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
  # The resets are asynchronous and reach only reset synchronizers and the partitions' reset pins.
  # Their release is bounded to one core period, and removal is left to the synchronizers.
  set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n port_rst_n* ring_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n port_rst_n* ring_rst_n}]
}

# scan ports
if {![info exists ::test_pins_free]} {
  # scan_in and scan_out carry no functional data while scan_en is low. They are bounded by what
  # shift leaves the chip side of a 100 MHz cycle, and their hold is checked in shift.
  set_max_delay -ignore_clock_latency 5500 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  # same bound on the chain outputs
  set_max_delay -ignore_clock_latency 5500 -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
