# the ECO's threshold swaps on the routed database, which keeps its patches
read_db $::env(INPUT)
set block [ord::get_db_block]

set count 0
set swaps [open $::env(SWAPS)]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    puts "eco_apply: cannot swap $name to $master_name"
    exit 1
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"
write_db $::env(OUTPUT)
