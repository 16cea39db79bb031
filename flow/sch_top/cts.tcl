# Clock trees of the top: the partitions' trunks, the SRAMs' early branches and the top's own tree,
# balanced against the partitions' measured internal latency. The partition's tree stage is flow/cts.tcl.
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report build/$level/reports/cts.rpt

# The SRAMs come off the tree while it is built and go back on an early branch, so that the
# tree builder does not balance them against the partitions' internal latency.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memory_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# The partitions' clock pins come off too. The tree builder leaves them unbalanced, so each
# clock gets its own trunk to the eight pins below.
set partition_clocks {core_clk ring_clk scan_clk}
set partition_pins {}
foreach clock $partition_clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend partition_pins $clock $iterm
      $iterm disconnect
    }
  }
}

# clock wires on the upper layers, whose resistance is a third of the platform's default
set clock_layer M6
# The top's clock muxes stay beside the clock pins: the tree builder moved them up to 67 um away
# in run T4, which left 83 ps of slew on the port nets at the trunk heads.
# Every clock cell of the top is SLVT, as in the partition. With the RTL's AO21x1 RVT mux and an LVT
# tree, the top's registers came 2.1 times earlier at FF than at SS and the partitions' 1.4 times, so
# the two, balanced at SS, stood 141 ps apart at FF (run T11, flat, u_port_4/req_deadline hold).
# The mux's scan side is an AND2 of scan_clk and test_mode ahead of the AO21. Left RVT in T12, it put
# the top's registers early at FF in shift (S13: -22.7 ps of hold at FF on 422 inputs of the partitions),
# so every gate at a clock pin takes its SLVT cell of the same footprint.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
set clock_roots {}
foreach clock $partition_clocks {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set name [[$inst getMaster] getName]
      if {[string match AO21* $name]} {
        $inst swapMaster $mux_master
      } elseif {[regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> stem]} {
        set master [[ord::get_db] findMaster ${stem}_SL]
        if {$master == "NULL"} {
          error "clock gate $name at $clock has no SLVT cell"
        }
        $inst swapMaster $master
      }
      puts "clock root [$inst getName] at $clock: [[$inst getMaster] getName]"
      $inst setPlacementStatus FIRM
      lappend clock_roots $inst
    }
  }
}

# OpenSTA pattern of an instance pin: odb keeps the escapes of bus-bit names already
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]
  if {![string match {*\\\[*} $name]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

set_wire_rc -clock -layer $clock_layer
set root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# T9's leaf clknet_leaf_48_top_core_clk served two grant-output flops at x = 165 um and four intake
# flops at x = 303 um from one BUFx8: 82.9 ps of clock slew at TT (limit 60) in run S9. On T11 a BUFx8
# leaf of 16 sinks (37 fF) took 81 ps and clocked the intake register that set the insertion, 606.9 ps.
set clustering {-sink_clustering_size 12 -sink_clustering_max_diameter 30}
clock_tree_synthesis -sink_clustering_enable -balance_levels {*}$clustering \
  -root_buf $root_buffer -buf_list $tree_buffers -repair_clock_nets
set_propagated_clock [all_clocks]

# A tree buffer whose loads sit together far from it moves among them: in run T5 a ring_clk buffer
# drove thirteen leaf buffers 75 to 100 um away, whose inputs came to 327 ps of slew at global route
# (limit 320). Until T12 such a buffer got a second buffer among its loads instead, a level more on
# 31 branches of the top's tree: on T12's placed tree the branch of clkbuf_6_40_0 (u_gate_memory's read
# data, u_time.port_time) took 31.5 ps more than its siblings there and held the tree's latest
# registers, 31 ps after the mean (estimate), and core_clk's insertion came to 617.3 ps flat.
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend loads [sta_pin $iterm]
    }
  }
  if {$driver == "" || [llength $loads] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
  if {$distance > 50.0 && $spread < $distance} {
    $driver setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $driver setPlacementStatus PLACED
    puts [format "clock net %s: driver moved among its %d loads, %.1f um" [$net getName] [llength $loads] $distance]
  }
}

# A leaf whose registers spread over more than 60 um is split in two along its longer side, and the
# second half gets a leaf buffer of its own on the same parent net, so that no level is added. On T12's
# first tree, leaves of 12 registers spread over up to 154 um (half perimeter) despite the 30 um
# cluster limit, and the latest registers sat 45 ps behind the median.
set split_limit 60.0
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    lappend leaf_nets $net
  }
}
foreach net $leaf_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver == "" || [llength $sinks] < 4 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {double($width + $height) / $dbu <= $split_limit} {
    continue
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set parent [[$driver findITerm A] getNet]
  set name [$net getName]_split
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set moved [lrange $sorted $half end]
  set centre_x [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 0}]]) / double([llength $moved])}]])}]
  set centre_y [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]]) / double([llength $moved])}]])}]
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set kept_x [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 0}]]) / double([llength $kept])}]])}]
  set kept_y [expr {int([tcl::mathfunc::round [expr {([::tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 1}]]) / double([llength $kept])}]])}]
  $driver setLocation $kept_x $kept_y
  puts [format "clock net %s: split, %d registers over %.1f um" [$net getName] [llength $sinks] \
    [expr {double($width + $height) / $dbu}]]
}

# Each SRAM goes on the tree buffer nearest to it whose output comes 45 to 80 ps before the mean
# arrival at the tree's flops at SS, through a BUFx12 of its own beside its clock pin, so that the
# SRAM's clock comes before the flops that write it. Run T3 took the nearest buffer one level above
# the leaves, and the BUFx4 after it put the SRAMs' clock 50 ps after those flops: 906 write-data pins
# short of hold at FF before repair. Without the window an SRAM took the tree's root in run T4, and its
# read data missed hold by 25 ps. The branch stays within the skew budget that the registers leave:
# a window of 70 to 130 ps put the SRAMs 159.3 ps before the latest register flat (run T11).
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next == "NULL"} {
      continue
    }
    lappend found $inst
    lappend found {*}[tree_buffers $next]
  }
  return $found
}
# the SRAMs are on core_clk's tree
set memory_lead 45.0
set memory_window 80.0
if {[llength $memory_pins]} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name sinks means
  set flop_mean [expr {[dict get $means ss] * 1e12}]
  puts [format "memory branches: core_clk flops at %.1f ps on average, branches at most %.1f ps" $flop_mean \
    [expr {$flop_mean - $memory_lead}]]
}
foreach entry $memory_pins {
  lassign $entry pin net
  sta::worst_slack_cmd max
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  # nearest within the window, else the latest before it
  set best ""
  set best_distance 0
  set latest ""
  set latest_arrival 0
  foreach inst [tree_buffers $net] {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    if {![dict exists $arrivals core_clk ss]} {
      continue
    }
    set arrival [expr {[dict get $arrivals core_clk ss] * 1e12}]
    if {$arrival > $flop_mean - $memory_lead} {
      continue
    }
    if {$latest == "" || $arrival > $latest_arrival} {
      set latest $inst
      set latest_arrival $arrival
    }
    if {$arrival < $flop_mean - $memory_window} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == "" && $latest != ""} {
    set best $latest
    lassign [$latest getLocation] x y
    set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set branch [expr {$best == "" ? $net : [[$best findITerm Y] getNet]}]

  # a buffer of its own keeps the SRAM's pin and wire off the leaves' input slew
  set memory [$pin getInst]
  set name [string map {. _ / _} [$memory getName]]_clock
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts [format "memory %s clock from %s, %.1f um away" [$memory getName] [$branch getName] [expr {double($best_distance) / $dbu}]]
}

# Trunk of one clock to the partitions. The eight pins sit in a row at one pitch, so a binary tree
# with its buffers at the midpoint of each span has equal wires at every level. A head buffer beside
# the clock pin drives the drop to the band's lowest row, where two roots stand side by side and each
# drives the 207 um wire to its own half; the last level drives two partition pins directly. Run T3
# took 336 ps with a BUFx24 root fed straight from the port driver, one buffer driving both halves
# and a buffer at every pin.
proc add_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc build_trunk {clock pins y level input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $input
    return
  }
  set xs {}
  foreach pin $pins {
    lappend xs [expr {double([[$pin getBBox] xCenter]) / $dbu}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set name ${clock}_trunk_${level}_[expr {int($x)}]
  set sorted [lsort -command [list compare_x $dbu] $pins]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  if {$level == 0} {
    foreach part $halves side {west east} {
      set output [clock_net ${name}_${side}_net]
      add_buffer ${name}_$side BUFx16f_ASAP7_75t_SL $x $y $input $output

      # A repeater halves the 207 um wire to each half. Unrepeated it took 112 ps at FF and at SS
      # alike (run T5), so the partitions' flops came 120 ps later than the top's at FF although the
      # two met at SS, and the request inputs missed hold by 29 ps at global route.
      set part_xs {}
      foreach pin $part {
        lappend part_xs [expr {double([[$pin getBBox] xCenter]) / $dbu}]
      }
      set part_x [expr {([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2.0}]
      set repeated [clock_net ${name}_${side}_repeater_net]
      add_buffer ${name}_${side}_repeater BUFx16f_ASAP7_75t_SL [expr {($x + $part_x) / 2.0}] $y $output $repeated
      build_trunk $clock $part $y 1 $repeated
    }
    return
  }
  set output [clock_net ${name}_net]
  add_buffer $name [expr {[llength $pins] == 2 ? "BUFx12f_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}] $x $y $input $output
  foreach part $halves {
    build_trunk $clock $part $y [expr {$level + 1}] $output
  }
}
proc compare_x {dbu a b} {
  expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
}

# trunks run along the band's lowest row, heads stand beside the clock pins with the clock muxes
set partition_top 0
foreach pin [dict get $partition_pins core_clk] {
  set partition_top [expr {max($partition_top, [[[$pin getInst] getBBox] yMax])}]
}
set channel_y 1e9
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y > $partition_top} {
    set channel_y [expr {min($channel_y, double($row_y) / $dbu)}]
  }
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set head_y [expr {double([$core yMax] - 2 * $row_height) / $dbu}]
dict for {clock pins} $partition_pins {
  set bterm [$block findBTerm $clock]
  set head_x [expr {double([[[lindex [$bterm getBPins] 0] getBBox] xCenter]) / $dbu}]
  set head_net [clock_net ${clock}_trunk_head_net]
  add_buffer ${clock}_trunk_head BUFx12_ASAP7_75t_SL $head_x $head_y [$bterm getNet] $head_net
  build_trunk $clock $pins $channel_y 0 $head_net
}
global_connect
detailed_placement

# The constraints are read against the built tree once, before the balance below. A second reading
# replaces input delays that have a reference pin, which the constraints' helpers refuse: with the shift
# budgets of commit a44494f on the functional pins, the first tree run of T13 stopped on
# mac_status_valid[0] at the second reading.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# The partitions' flops and the top's flops of each clock meet at the slow corner. The partition's
# internal latency is the mean of its registers' clock arrivals from the pin, as flow/latency.tcl
# measured them on the routed partition at SS. T9 balanced to the midpoint of the Liberty view's
# clock-tree-path values instead (240.6 ps for core_clk, against a mean of 329.2 ps), and flat its
# partitions' flops came 110 to 230 ps after the top's.
proc view_latency {clock corner} {
  set file [open build/sch_port/views/sch_port_$corner.latency]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] == $clock} {
      return [expr {[lindex $line 2] * 1e-12}]
    }
  }
  error "the partition's $corner latency file has no line for $clock"
}
proc partition_arrival {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins [get_pins u_port_*/$clock]
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrivals $clock $corner]}]
  }
  return [expr {$total / [llength $pins] + [view_latency $clock $corner]}]
}
proc top_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means $corner]
}

# Delay buffers go in front of whichever side is early, judged on the average of the SS and the FF
# difference: the trunk's long wires keep their delay from SS to FF where the cells do not, so the
# partitions' flops come later at FF than at SS against the top's. Balanced at SS alone, T12's
# partitions stood 36.8 ps after the top's registers at FF once routed (balance stage's figures), and
# the balance stage's threshold swaps move FF by a quarter of what they move SS (3.7 against 0.9 ps a
# swap on a BUFx4), so the tree stage places the top between the two corners with SLVT buffers, in
# front of the top's clock mux or of the trunk's head. With the SLVT tree the top's own registers come about 200 ps before the partitions', so several go in
# at once, each worth the step that the last ones gave. The loop stops once the difference is under
# 10 ps or under half a step, or once it changes sign. The FF difference is printed beside it.
#
# core_clk's top is balanced here to lead the partitions by 48 ps. On R4, balanced to 0, the routed
# top came 38.4 ps after the partitions at SS (balance stage: partitions 537.0 ps, top 575.4 ps), and
# the balance stage, whose top buffers were SLVT already, could only slow the trunk: flat core_clk
# insertion 648.7 ps at the top's latest register, the partitions' latest 639.4 ps. The trunk left
# SLVT and two balance buffers fewer (about 48 ps at SS) gave 603.0 ps in STA on R4's parasitics
# (record E1), the top then about 10 ps ahead, which the balance stage holds. ring_clk (507.7 ps flat)
# and scan_clk, which have no such miss, keep a lead of 0.
set ::top_lead_ps {core_clk 48.0 ring_clk 0.0 scan_clk 0.0}
proc balance {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock] getNet]
  set step 20.0
  set previous ""
  set inserted 0
  set added 0
  while {1} {
    estimate_parasitics -placement
    set partitions [partition_arrival $clock ss]
    set top [top_arrival $clock ss]
    set slow_difference [expr {($partitions - $top) * 1e12}]
    set fast_difference [expr {([partition_arrival $clock ff] - [top_arrival $clock ff]) * 1e12}]
    set difference [expr {($slow_difference + $fast_difference) / 2.0 - [dict get $::top_lead_ps $clock]}]
    puts [format "balance %s: partitions %.1f ps, top %.1f ps at SS, difference %.1f ps from a lead of %.1f ps (SS %.1f ps, FF %.1f ps), %d buffers" \
      $clock [expr {$partitions * 1e12}] [expr {$top * 1e12}] $difference [dict get $::top_lead_ps $clock] \
      $slow_difference $fast_difference $inserted]
    if {$previous ne ""} {
      set step [expr {abs($difference - $previous) / $added}]
      if {$difference * $previous < 0} {
        return
      }
    }
    if {abs($difference) < 10.0 || abs($difference) < $step / 2.0} {
      return
    }
    if {$inserted >= 24} {
      puts "balance $clock: stopped after $inserted buffers, $difference ps apart"
      return
    }
    set previous $difference

    set side [expr {$difference > 0 ? "top" : "trunk"}]
    set added [expr {max(1, int(abs($difference) / $step) - 1)}]
    for {set index 0} {$index < $added} {incr index} {
      set loads {}
      foreach iterm [$port_net getITerms] {
        set name [[$iterm getInst] getName]
        set on_trunk [expr {[string match ${clock}_trunk_* $name] || [string match ${clock}_balance_trunk_* $name]}]
        if {$on_trunk == ($side == "trunk")} {
          lappend loads [sta_pin $iterm]
        }
      }
      lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$port_net getName]] -load_pins $loads \
        -buffer_name ${clock}_balance_${side}_$inserted -net_name ${clock}_balance_${side}_${inserted}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the trunks' and the top trees' delays corrected toward extraction (flow/sch_top/clock_correction.tcl),
# for the balance and for the repairs below
source flow/sch_top/clock_correction.tcl
correct_clock_estimate placement
foreach clock $partition_clocks {
  balance $clock
}
global_connect
detailed_placement
foreach inst $clock_roots {
  $inst setPlacementStatus PLACED
}
write_db build/$level/4_1_tree.odb

# setup first, then hold with a margin for the flat view across the hierarchy
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
# The request inputs hold at FF only behind a delay cell, since their minimum input delay is 30 ps,
# so the platform's delay cells serve the top's hold repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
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
