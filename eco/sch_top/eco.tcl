# The top's part of the port-flush ECO, on its frozen routed database (record E1); eco/route_repair.tcl
# and eco/final.tcl finish it. The partition's logic change leaves its pins and clock tree as they
# were, and these edits close two of the frozen layout's flat misses:
# - core_clk insertion: two of the eleven buffers of the top's balance chain come out, and the trunk
#   to the partitions goes back to SLVT, so that the top's registers and the partitions' both come
#   about 40 ps earlier and stay balanced;
# - flat hold in shift at SS: the scan_clk trunk head goes back to RVT, the last of the scan-hold
#   stage's swaps, which the partition's views had judged about 15 ps better than the flat netlist.
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT)]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc expect {inst_name pin net_name} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {[$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $net_name} {
    error "eco: $inst_name/$pin is not on $net_name"
  }
}

# threshold swaps in place
set swaps {
  core_clk_trunk_head BUFx12_ASAP7_75t_SL
  core_clk_trunk_0_423_west BUFx16f_ASAP7_75t_SL
  core_clk_trunk_0_423_east BUFx16f_ASAP7_75t_SL
  core_clk_trunk_0_423_east_repeater BUFx16f_ASAP7_75t_SL
  core_clk_trunk_0_423_west_repeater BUFx16f_ASAP7_75t_SL
  core_clk_trunk_1_216 BUFx16f_ASAP7_75t_SL
  core_clk_trunk_1_631 BUFx16f_ASAP7_75t_SL
  core_clk_trunk_2_112 BUFx12f_ASAP7_75t_SL
  core_clk_trunk_2_320 BUFx12f_ASAP7_75t_SL
  core_clk_trunk_2_527 BUFx12f_ASAP7_75t_SL
  core_clk_trunk_2_734 BUFx12f_ASAP7_75t_SL
  scan_clk_trunk_head BUFx12_ASAP7_75t_R
}
foreach {name master_name} $swaps {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  [instance $name] swapMaster $master
}

# the top's balance chain two buffers shorter, next to its clock mux
set mux _33909_
set first core_clk_balance_top_011720
set second core_clk_balance_top_111721
set feed core_clk_balance_top_2_net11704
expect $mux A1 core_clk_balance_top_0_net11702
expect $first A core_clk_balance_top_1_net11703
expect $second A $feed
set removed_nets {core_clk_balance_top_0_net11702 core_clk_balance_top_1_net11703}
odb::dbInst_destroy [instance $first]
odb::dbInst_destroy [instance $second]
foreach name $removed_nets {
  odb::dbNet_destroy [$block findNet $name]
}
[[instance $mux] findITerm A1] connect [$block findNet $feed]
puts "eco: [expr {[llength $swaps] / 2}] cells swapped, 2 buffers taken out"

# the feed net routed again within a box around its pins, the rest keeping their wires
set tech [[ord::get_db] getTech]
set net [$block findNet $feed]
if {[$net getWire] != "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
foreach guide [$net getGuides] {
  odb::dbGuide_destroy $guide
}
set xs {}
set ys {}
foreach iterm [$net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set die [$block getDieArea]
set grid [[$block getGCellGrid] getGridX]
set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $step - 2) * $step)}]
set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $step - 2) * $step)}]
set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $step + 3) * $step)}]
set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $step + 3) * $step)}]
set box [odb::new_Rect $x0 $y0 $x1 $y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} above {M2 M3 M4 M5 M6 M7 M7} {
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0]
  if {$layer == "M1"} {
    $guide setIsConnectedToTerm 1
  }
  if {$above != $layer} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
  }
}

# fill cells alone in the two gaps
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
# as in the partition's patch, three iterations route the feed net among the router's false markers
# in the frozen database, and no marker that is left may name the feed net or the mux
detailed_route -output_drc $output_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -output_maze $output_dir/logs/maze.log \
  -droute_end_iter 3 -or_seed 1 -verbose 1
set markers [open $output_dir/reports/route_drc.rpt]
set marker_count 0
set eco_markers 0
while {[gets $markers line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      regsub {^[a-z]+:} $source {} name
      if {$name in [list $feed $mux]} {
        puts "eco: router marker on $name"
        incr eco_markers
      }
    }
  }
}
close $markers
puts "eco: $marker_count router markers left, $eco_markers of them on the feed net or the mux"
if {$eco_markers > 0} {
  error "eco: the feed net is not routed clean"
}
write_db $::env(OUTPUT)

