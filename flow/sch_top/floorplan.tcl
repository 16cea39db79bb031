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

# outline near 3:1, with room above the row for the memories and the band logic
set band_bottom [expr {$core_y + $partition_height + ceil($channel / $row_height) * $row_height}]
set die_height [expr {max($die_width / 3.0, $band_bottom + 60.0)}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
set core_top [expr {$die_height - 4 * $row_height}]
puts [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %.3f x %.3f um, band from %.3f um" \
  $partition_width $partition_height $pitch $channel $die_width $die_height $band_bottom]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# signals and clocks up to M7; M1 carries only cell pins and rails
set_routing_layers -signal M2-M7 -clock M2-M7

# no standard cells beside the partitions: rows that narrow cannot meet the tap rule
set removed 0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed below the band: $removed"

write_db $::env(OUTPUT)
