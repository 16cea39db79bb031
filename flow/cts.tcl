# Clock tree of the partition, with setup and hold repaired on the placement estimate. The top's tree
# stage is flow/sch_top/cts.tcl.
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report build/$level/reports/cts.rpt

# The partition's clock muxes keep their places beside the clock pins: the tree builder otherwise moves
# them to the middle of their sinks (85 um on the first P7 tree). Each mux, and the gate that joins
# scan_clk and test_mode, drives a BUFx24 beside it, since the tree builder leaves the wire to its
# root unbuffered (AO21x2 into 17 fF: 145 ps of slew on a P7 trial). A second BUFx24 at the centre of
# the sinks is the tree's root: rooted at the edge, the clock-gated subtrees came 80 ps after the
# ungated flops and hold repair ran out of buffers.
# The muxes are SLVT: on P10's placement that took 14 ps off every register (mean 344.3 to 330.0 ps).
set mux_master AO21x2_ASAP7_75t_SL
set clock_roots {}
foreach clock {core_clk ring_clk port_clk scan_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match AO21* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $mux_master]
    }
    lappend clock_roots $inst
  }
}

# The clock gates are SLVT and of drive 5, in place of the RTL's ICGx1 LVT. The tree builder delays the
# ungated registers to meet the gated subtrees, which begin behind a gate: with ICGx1 that took five
# delay buffers (105 ps) before the ungated registers, and core_clk reached its registers 286.2 to
# 350.3 ps after the pin with the SLVT mux (P10's placement). On P11's placement, up to the built tree:
# ICGx5 SLVT 279.2 to 312.1 ps (mean 299.2), ICGx3 SLVT 248.7 to 312.1 (mean 297.9); without
# -balance_levels, or with clusters of 20 within 30 um, no better (record P11).
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
proc add_root_buffer {net name x y} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}
set root_buffers {}
foreach inst $clock_roots {
  set net [[$inst findITerm Y] getNet]

  # centre of the sinks, where the tree starts, as it did with the mux there (runs P5 and P6)
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [$inst getLocation] x y
  set name [$net getName]_root
  lappend root_buffers [add_root_buffer $net $name $x $y]
  if {$count > 8} {
    set centre [add_root_buffer [$block findNet ${name}_net] ${name}_centre \
      [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    lappend root_buffers $centre
  }
}
global_connect
detailed_placement
# the muxes and root buffers stay FIRM through the repairs that follow, which would otherwise move them
foreach inst [concat $clock_roots $root_buffers] {
  $inst setPlacementStatus FIRM
}

# clock wires on M5, whose resistance is a third of the platform's default
set_wire_rc -clock -layer M5
# The tree is built of SLVT buffers: in LVT its flops came 320 to 435 ps after the pin on the P7
# trials, in SLVT 268 to 369.
set root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The leaves are kept small. With the tree builder's default clusters, slot 59's leaf BUFx12 drove 15
# flops over 34 x 29 um, and 23 clock pins on six such leaves came to 112 ps of slew at TT (limit 60),
# nearly all of it in the wire (run S4). Splitting such leaves after the tree was built unbalanced the
# gated subtrees that the builder had balanced: 60 ps more wire delay inside slot 34's tree at FF and
# hold -64.5 ps at global route (run P8).
set clustering {-sink_clustering_size 10 -sink_clustering_max_diameter 25}
clock_tree_synthesis -sink_clustering_enable -balance_levels {*}$clustering \
  -root_buf $root_buffer -buf_list $tree_buffers -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db build/$level/4_1_tree.odb

# setup first, then hold with a margin for the flat view across the hierarchy
# The partition keeps 20 ps for the detailed route, which took 19 ps from the gate engine's time
# compare on P6 (run S3).
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# timing with the tree at each corner
estimate_parasitics -placement
tee -file $report {report_clock_skew}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}

write_db $::env(OUTPUT)
