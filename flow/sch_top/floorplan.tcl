source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster sch_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Partitions are pitched on 1.728 um, a common multiple of the site and the M1 to M7 track
# pitches, so that every copy lands on the same tracks.
set grid 1.728
set pitch [expr {ceil(($partition_width + 10.0) / $grid) * $grid}]
set channel [expr {$pitch - $partition_width}]

# eight partitions in one row fill the core width
set row_height 0.27
set core_x [expr {5 * $grid}]
set core_y [expr {16 * $row_height}]
set core_width [expr {7 * $pitch + $partition_width}]
set die_width [expr {$core_width + 2 * $core_x}]

# Port rows below the partitions hold the buffer of every south port and any delay cell on its net.
# The partitions stand 16 rows (4.32 um, the least common multiple of the row height and the M3 to M7
# track pitches) above the core's edge, so that they stay on the die's tracks. The upper eight of
# those rows go, because the tap stage would cut them within its 2 um macro halo into stubs under the
# channels.
set port_rows 8
set partition_y [expr {$core_y + 16 * $row_height}]
set port_rows_top [expr {$core_y + $port_rows * $row_height}]

# outline near 3:1, with room above the row for the memories and the band logic
set band_bottom [expr {$partition_y + $partition_height + ceil($channel / $row_height) * $row_height}]
set die_height [expr {max($die_width / 3.0, $band_bottom + 60.0)}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
set core_top [expr {$die_height - 4 * $row_height}]
puts [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %.3f x %.3f um, partitions at %.3f um, band from %.3f um" \
  $partition_width $partition_height $pitch $channel $die_width $die_height $partition_y $band_bottom]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# signals and clocks up to M7; M1 carries only cell pins and rails
set_routing_layers -signal M2-M7 -clock M2-M7

# no standard cells beside the partitions: rows that narrow cannot meet the tap rule
set removed 0
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= round($port_rows_top * $dbu) && $row_y < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed beside the partitions: $removed"

write_db $::env(OUTPUT)
