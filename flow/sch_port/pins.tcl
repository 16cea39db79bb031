source flow/setup.tcl

# north to the top band, south to the MAC and the scan pins, ring west to east
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* gnt_* gcl_* time_*
  core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {mac_* port_clk port_rst_n scan_in* scan_out*}]
set_io_pin_constraint -region left:* -pin_names [get_ports ring_in_*]
set_io_pin_constraint -region right:* -pin_names [get_ports ring_out_*]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $::env(OUTPUT)
