# Each clock's test mux stands beside its clock pin, so that the pin drives one short wire and the
# tree starts at the mux (run T3: a 90 um wire to a mux in the middle put the partition's flops 320 to
# 380 ps after the pin flat, against about 206 ps in its own views). The gate that joins scan_clk
# with test_mode stands beside the scan_clk pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::clock_roots {}

foreach clock {core_clk ring_clk port_clk scan_clk} {
  set bterm [$block findBTerm $clock]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$pin_box xCenter]
  if {[$pin_box yCenter] > [$core yCenter]} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend ::clock_roots $inst
    puts [format "clock root %s beside pin %s at %.2f %.2f" [$inst getName] $clock \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
