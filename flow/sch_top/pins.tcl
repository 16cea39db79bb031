source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partition columns from the placed instances
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sch_port"} {
    set box [$inst getBBox]
    dict set columns $inst [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    regexp {([0-9]+)} [$inst getName] -> index
    dict set column_of_lane $index [dict get $columns $inst]
  }
}

# the partition that a port reaches directly, or none
proc partition_of {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "sch_port"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# south: MAC, port clock, port reset and scan pins of port N below partition N
set centre_pins [get_ports {core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en gnt_ready}]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(mac_|port_clk|port_rst_n|scan_in|scan_out)} $name]} {
    continue
  }
  set inst [partition_of $bterm]
  if {$inst != ""} {
    dict lappend south $inst $name
  } elseif {[string match scan_* $name]} {
    # the top's own chains start and end with the other test pins
    lappend centre_pins [get_ports $name]
  } else {
    error "$name reaches no partition"
  }
}
dict for {inst names} $south {
  set_io_pin_constraint -region bottom:[dict get $columns $inst] -pin_names [get_ports $names]
}

# north: request and grant lane N above partition N, clocks and test pins at the centre
foreach lane [lsort -integer [dict keys $column_of_lane]] {
  set request [get_ports [format "req_data\[%d\]" [expr {64 * $lane}]]]
  for {set bit [expr {64 * $lane + 1}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend request [get_ports "req_data\[$bit\]"]
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend request [get_ports "gnt_data\[$bit\]"]
  }
  set_io_pin_constraint -region top:[dict get $column_of_lane $lane] -pin_names $request -group -order
}
set centre [expr {double([$die xCenter]) / $dbu}]
set_io_pin_constraint -region top:[expr {$centre - 10}]-[expr {$centre + 10}] -pin_names $centre_pins

# west: time bus and ring, beside the band
set partition_top 0
dict for {inst column} $columns {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set band_bottom 1e9
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y > $partition_top} {
    set band_bottom [expr {min($band_bottom, double($row_y) / $dbu)}]
  }
}
set_io_pin_constraint -region left:$band_bottom-[expr {double([$die yMax]) / $dbu}] \
  -pin_names [get_ports {time_* ring_in_* ring_out_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $::env(OUTPUT)
