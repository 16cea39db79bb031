source flow/setup.tcl

set density [expr {$level == "sch_port" ? 0.68 : 0.60}]
global_placement -timing_driven -routability_driven -density $density

write_db $::env(OUTPUT)
