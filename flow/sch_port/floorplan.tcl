source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} [$master getName] {SDFH\1} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# 58% utilization, width to height 1:2
set site_width 0.054
set row_height 0.270
set utilization 0.58
set core_width [expr {ceil(sqrt($cell_area / $utilization / 2.0) / 0.432) * 0.432}]
set core_height [expr {ceil(2.0 * $core_width / (2 * $row_height)) * 2 * $row_height}]

# two rows and ten sites of margin keep the rails and taps clear of the pins
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# signals and clocks up to M5; M1 carries only cell pins and rails
set_routing_layers -signal M2-M5 -clock M2-M5

write_db $::env(OUTPUT)
