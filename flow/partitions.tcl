read_db $::env(INPUT)

# die, then the outline of every partition, in um
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sch_port"} {
    continue
  }
  set box [$inst getBBox]
  puts [format "partition %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
