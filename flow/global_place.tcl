source flow/setup.tcl

source flow/$level/clock_roots.tcl

set density [expr {$level == "sch_port" ? 0.68 : 0.60}]
global_placement -timing_driven -routability_driven -density $density

# the legalizer takes the clock muxes from here
foreach inst $::clock_roots {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUTPUT)
