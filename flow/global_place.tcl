source flow/setup.tcl

source flow/$level/clock_roots.tcl

# The partition is placed at 0.60, as the top is. At 0.68 the placer packed the north band by the
# request pins to its target and left the south at 30-47%; the hold buffers then took the north rows
# to 75-84% of their sites (a 5 um bin to 103%), and the detailed route of run R2 did not converge
# there. At 0.60 the bins over 85% after the tree fell from 49 to 25 (record R3).
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# the legalizer takes the clock muxes from here
foreach inst $::clock_roots {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUTPUT)
