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

# flush in both polarities for the table's loads; the frozen !port_up net keeps its other loads
add eco_flush NAND2x2_ASAP7_75t_SL _075580_
connect eco_flush A $port_up
connect eco_flush B $down_n
add eco_port_up_flush AND2x4_ASAP7_75t_SL _075580_
connect eco_port_up_flush A $port_up
connect eco_port_up_flush B $down_n
foreach load $flush_loads {
  if {[pin_net {*}$load] ni [list _024205_ net5192 _001677_ _001673_]} {
    error "eco: $load is not on the frozen flush or port state"
  }
  connect {*}$load eco_flush_out
}
foreach load $port_up_loads {
  if {[pin_net {*}$load] ni {net5689 net5690}} {
    error "eco: $load is not on the frozen port-up buffers"
  }
  connect {*}$load eco_port_up_flush_out
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

if {[info exists ::env(ECO_NETLIST_ONLY)]} {
  write_db $output_dir/eco_netlist.odb
  exit 0
}

# room for the new cells: the fill within a few rows of each is taken out
set fill_removed {}
foreach name $new_cells {
  lassign [[instance $name] getLocation] x y
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE_SPACER" && ![string match "DECAP*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - 3000 && [$box xMin] < $x + 3000 && [$box yMax] > $y - 2000 && [$box yMin] < $y + 2000} {
      lappend fill_removed [$inst getName]
    }
  }
}
set fill_removed [lsort -unique $fill_removed]
foreach name $fill_removed {
  odb::dbInst_destroy [instance $name]
}
puts "eco: [llength $fill_removed] fill cells taken out"

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $new_cells {
  lassign [[instance $name] getLocation] x y
  puts [format "eco: %s %s at %.3f %.3f" $name [[[instance $name] getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# the touched nets are routed again, the rest keep their wires
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.10
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $output_dir/reports/congestion_eco.rpt

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $output_dir/reports/route_drc.rpt -output_maze $output_dir/logs/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas -report_file $output_dir/reports/antenna.rpt
write_db $output_dir/5_2_route.odb

# the final database, DEF, netlist and parasitics, as the frozen flow writes them
set_propagated_clock [all_clocks]
write_db $::env(OUTPUT)
write_def $output_dir/final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] $output_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/final.spef
set report $output_dir/reports/final.rpt
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -through [get_nets eco_*] -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}
