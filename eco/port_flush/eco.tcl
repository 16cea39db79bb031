# The port-flush ECO on the frozen partition's routed database: the flush runs on after the port is
# up until the outstanding-grant table is empty, and the drain wait leaves its down state only then.
# The gates are found by the frozen netlist's names, which the synthesis of the frozen RTL gives
# again, and the stage stops if one of them is missing or has changed its connections.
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

proc pin_net {inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [[$iterm getNet] getName]
}

# expect INSTANCE PIN NET: the frozen connection that the patch relies on
proc expect {inst_name pin net_name} {
  set found [pin_net $inst_name $pin]
  if {$found != $net_name} {
    error "eco: $inst_name/$pin is on $found, not $net_name"
  }
}

proc connect {inst_name pin net_name} {
  set iterm [[instance $inst_name] findITerm $pin]
  set net [$::block findNet $net_name]
  if {$net == "NULL"} {
    error "eco: no net $net_name"
  }
  if {[$iterm getNet] != "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net_name
}

# add NAME MASTER NEAR: a new cell placed on the site of a cell that it talks to
proc add {name master_name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [[instance $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
  odb::dbNet_create $::block ${name}_out
  [$inst findITerm Y] connect [$::block findNet ${name}_out]
  lappend ::touched_nets ${name}_out
  return $inst
}
set touched_nets {}
set new_cells {}

# frozen connections
set down_flop {u_reset_control.state\[0\]$_DFF_P_}
set down_n _010637_
set port_up _024204_
set up_and_out_of_reset _061953_
set used_n {}
foreach bit {0 1 2 3 4} {
  lappend used_n [pin_net "u_ogt.used\\\[$bit\\\]\$_SDFF_PN0_" QN]
}
expect $down_flop QN $down_n
expect $down_flop D _011134_
expect _075579_ Y $port_up
expect _117637_ Y $up_and_out_of_reset
expect place6111 A $down_n
expect _120175_ A2 net6111
expect _120175_ C _011134_
expect _120175_ B1 _055834_
set no_step [pin_net _110864_ A]
expect _110864_ B net6111
expect _110864_ Y _055834_
set flush_loads {{_075583_ A1} {_075583_ A2} {_075584_ A2} {_075606_ A2} {_075620_ A2} {_077576_ B2}
  {_076201_ A} {_119180_ A} {_122511_ A} {u_ogt.retired_flush$_DFF_P_ D}}
set port_up_loads {{_076204_ A} {_076138_ A} {_076147_ A} {_076151_ A} {_076156_ B} {_076160_ A}
  {_076165_ B} {_076171_ A} {_076175_ A} {_076185_ A} {_076190_ A} {_076194_ A} {_076198_ A}}

# table empty, and the down state held until it is
add eco_table_empty AND5x1_ASAP7_75t_R {u_ogt.used\[4\]$_SDFF_PN0_}
foreach pin {A B C D E} net $used_n {
  connect eco_table_empty $pin $net
}
add eco_down_next OAI21x1_ASAP7_75t_R $down_flop
connect eco_down_next A1 $down_n
connect eco_down_next A2 eco_table_empty_out
connect eco_down_next B $up_and_out_of_reset
connect $down_flop D eco_down_next_out

# the lead state entered from the down state only with the table empty
add eco_down INVx1_ASAP7_75t_R $down_flop
connect eco_down A $down_n
add eco_down_ready_n NAND2x1_ASAP7_75t_R _120175_
connect eco_down_ready_n A eco_down_out
connect eco_down_ready_n B eco_table_empty_out
connect _120175_ A2 eco_down_ready_n_out
add eco_lead_leave AND2x2_ASAP7_75t_R _120175_
connect eco_lead_leave A $no_step
connect eco_lead_leave B eco_down_ready_n_out
connect _120175_ B1 eco_lead_leave_out

# Flush in both polarities for the table's loads; the frozen !port_up net keeps its other loads. The
# down state reaches the flush gates 23 um away through a buffer beside its flop, and each gate
# drives its loads through a buffer, as the frozen flush net did (record E1: -55.8 ps at SS without).
add eco_down_far BUFx4f_ASAP7_75t_SL $down_flop
connect eco_down_far A $down_n
add eco_flush NAND2x2_ASAP7_75t_SL _075580_
connect eco_flush A $port_up
connect eco_flush B eco_down_far_out
add eco_flush_drive BUFx6f_ASAP7_75t_SL _075580_
connect eco_flush_drive A eco_flush_out
add eco_port_up_flush AND2x2_ASAP7_75t_SL _075580_
connect eco_port_up_flush A $port_up
connect eco_port_up_flush B eco_down_far_out
add eco_port_up_drive BUFx6f_ASAP7_75t_SL _075580_
connect eco_port_up_drive A eco_port_up_flush_out
foreach load $flush_loads {
  if {[pin_net {*}$load] ni [list _024205_ net5192 _001677_ _001673_]} {
    error "eco: $load is not on the frozen flush or port state"
  }
  connect {*}$load eco_flush_drive_out
}
foreach load $port_up_loads {
  if {[pin_net {*}$load] ni {net5689 net5690}} {
    error "eco: $load is not on the frozen port-up buffers"
  }
  connect {*}$load eco_port_up_drive_out
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

if {[info exists ::env(ECO_NETLIST_ONLY)]} {
  write_db $output_dir/eco_netlist.odb
  exit 0
}

# Each new cell takes the place of a run of abutting fill and decap cells in a row near the cell that
# it was put on, the nearest run wide enough. The gaps are filled again with fill cells alone, since
# a decap cell's metal under the frozen routes breaks their spacing (record E1).
set fill_rows {}
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set fill_removed 0
foreach name $new_cells {
  set inst [instance $name]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e12
  dict for {row fills} $fill_rows {
    if {abs($row - $y) > 5000} {
      continue
    }
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill left right
      if {$run != "" && $left != [lindex $run end 1]} {
        set run {}
      }
      lappend run $fill
      while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
      }
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set distance [expr {abs([lindex $run 0 0] - $x) + abs($row - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $run]
        }
      }
    }
  }
  if {$best == ""} {
    error "eco: no room for $name"
  }
  lassign $best row run
  set orient [[lindex $run 0 2] getOrient]
  foreach fill $run {
    odb::dbInst_destroy [lindex $fill 2]
    incr fill_removed
  }
  set remaining {}
  foreach fill [dict get $fill_rows $row] {
    if {[lsearch -exact -index 2 $run [lindex $fill 2]] < 0} {
      lappend remaining $fill
    }
  }
  dict set fill_rows $row $remaining
  $inst setOrient $orient
  $inst setLocation [lindex $run 0 0] $row
  $inst setPlacementStatus PLACED
  puts [format "eco: %s %s at %.3f %.3f, %.1f um from where it was put" $name [[$inst getMaster] getName] \
    [expr {[lindex $run 0 0] / 1000.0}] [expr {$row / 1000.0}] [expr {$best_distance / 1000.0}]]
}
puts "eco: $fill_removed fill cells taken out"
check_placement -verbose

# The touched nets are routed again and the rest keep their wires. The global router cannot work
# incrementally on a database loaded from a file, and a full global route drops every wire, so each
# touched net gets guides over the box of its pins, two gcells wider, on every layer to M5.
set_routing_layers -signal M2-M5 -clock M4-M5
set tech [[ord::get_db] getTech]
set gcell 570
set die [$block getDieArea]
foreach name $touched_nets {
  set net [$block findNet $name]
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
  set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $gcell - 2) * $gcell)}]
  set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $gcell - 2) * $gcell)}]
  set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $gcell + 3) * $gcell)}]
  set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $gcell + 3) * $gcell)}]
  set box [odb::new_Rect $x0 $y0 $x1 $y1]
  foreach layer {M1 M2 M3 M4 M5} above {M2 M3 M4 M5 M5} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0]
    if {$layer == "M1"} {
      $guide setIsConnectedToTerm 1
    }
    if {$above != $layer} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
    }
  }
}

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The router reads about 706 spacing markers on M1 and M2 between clock nets and the rails of the
# frozen database, which sign-off's routing and DRC checks pass, and cannot clear them (record E1).
# Three iterations route the touched nets, and the stage fails if a marker that is left names a
# touched net or a new cell; eco/port_flush/route_repair.tcl routes the rest again.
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
      if {$name in $touched_nets || $name in $new_cells} {
        puts "eco: router marker on $name"
        incr eco_markers
      }
    }
  }
}
close $markers
puts "eco: $marker_count router markers left, $eco_markers of them on the ECO's nets and cells"
if {$eco_markers > 0} {
  error "eco: the touched nets are not routed clean"
}
write_db $::env(OUTPUT)
