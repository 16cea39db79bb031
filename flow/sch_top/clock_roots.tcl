# Each clock's test mux stands beside its clock pin on the north edge, so that the pin drives short
# wires to the mux and to the head of its partition trunk (run T3: a BUFx2 port driver into about
# 280 um of wire to the muxes and the trunk, 65 ps before the first buffer). The gate that joins
# scan_clk with test_mode stands beside the scan_clk pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::clock_roots {}

foreach clock {core_clk ring_clk scan_clk} {
  set bterm [$block findBTerm $clock]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$pin_box xCenter]
  set y [expr {[$core yMax] - 2 * $row_height}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend ::clock_roots $inst
    puts [format "clock root %s beside pin %s at %.2f %.2f" [$inst getName] $clock \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
