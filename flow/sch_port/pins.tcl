source flow/setup.tcl

# north to the top band, south to the MAC and the scan pins, ring west to east
set_io_pin_constraint -region top:* -pin_names [get_ports {req_* gnt_* gcl_* time_*
  core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {mac_* port_clk port_rst_n scan_in* scan_out*}]
set_io_pin_constraint -region left:* -pin_names [get_ports ring_in_*]
set_io_pin_constraint -region right:* -pin_names [get_ports ring_out_*]
# A pin on the track beside an M5 supply strap breaks M5.S.1 (run S1: four markers at the south
# edge), so the north and south edges leave each strap and 0.1 um either side of it free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x [[$block getDieArea] xMin]
set excluded {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M5" || [$box getDX] >= [$box getDY]} {
        continue
      }
      set low [expr {double([$box xMin] - $die_x) / $dbu - 0.1}]
      set high [expr {double([$box xMax] - $die_x) / $dbu + 0.1}]
      lappend excluded [format "%.3f-%.3f" $low $high]
    }
  }
}
set excluded [lsort -unique $excluded]
puts "pin intervals left free beside the M5 straps: [llength $excluded] on each of the north and south edges"
set exclude_args {}
foreach interval $excluded {
  lappend exclude_args -exclude top:$interval -exclude bottom:$interval
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$exclude_args

write_db $::env(OUTPUT)
