source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the instances by master, numbered by the first index in their names
set partitions {}
set gate_lists {}
set streams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {([0-9]+)} [$inst getName] -> index
  switch $master {
    sch_port { dict set partitions $index $inst }
    fakeram7_256x34 { dict set gate_lists $index $inst }
    fakeram_256x64 { dict set streams $index $inst }
  }
}
if {[dict size $partitions] != 8 || [dict size $gate_lists] != 8 || [dict size $streams] != 4} {
  error "found [dict size $partitions] partitions, [dict size $gate_lists] gate-list and [dict size $streams] stream memories"
}

# The floorplan left the port rows at the south edge and the band's rows, with a gap between them for
# the partitions, which stand 16 rows above the core's edge (4.32 um, on the die's tracks).
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partition_y [expr {double([$core yMin] + 16 * $row_height) / $dbu}]
set band_bottom [expr {double([lindex $row_ys end]) / $dbu}]
foreach row_y $row_ys {
  if {$row_y > round($partition_y * $dbu)} {
    set band_bottom [expr {double($row_y) / $dbu}]
    break
  }
}

# partitions in one row on the port rows, all R0
set partition [[dict get $partitions 0] getMaster]
set width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set pitch [expr {(double([$core dx]) / $dbu - $width) / 7}]
dict for {index inst} $partitions {
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $index * $pitch}] $partition_y] \
    -orientation R0
}
puts [format "partitions at %.3f um, band from %.3f um" $partition_y $band_bottom]

# memories along the south side of the band, on the lowest row above the partitions

# gate list N above partition N, at the end of the column away from the centre, with its pins
# (the west edge in R0) facing into the column
set memory_width 8.93
dict for {index inst} $gate_lists {
  set column_x [expr {$core_x + $index * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $column_x $band_bottom] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$column_x + $width - $memory_width}] $band_bottom] \
      -orientation R0
  }
}

# stream banks at the centre, back to back in pairs, pins facing out
set stream_width 16.72
set gap 8.0
set centre [expr {$core_x + 3 * $pitch + $width + ($pitch - $width) / 2.0}]
set offsets [list [expr {-2 * $stream_width - 1.5 * $gap}] [expr {-$stream_width - 0.5 * $gap}] \
  [expr {0.5 * $gap}] [expr {$stream_width + 1.5 * $gap}]]
dict for {index inst} $streams {
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [expr {$centre + [lindex $offsets $index]}] $band_bottom] \
    -orientation $orientation
}

foreach inst [concat [dict values $partitions] [dict values $gate_lists] [dict values $streams]] {
  $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT)
