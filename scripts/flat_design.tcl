set root [file dirname [file dirname [file normalize [info script]]]]
set started [clock seconds]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required $name]
  if {![file readable $path]} {
    error "$name names $path, which does not exist"
  }
  return $path
}

set corner [string tolower [required CORNER]]
if {$corner ni {ss tt ff}} {
  error "CORNER is $corner, not one of ss, tt, ff"
}
set mode [required MODE]
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
set port_netlist [required_file PORT_NETLIST]
set top_netlist [required_file TOP_NETLIST]
set port_spef [required_file PORT_SPEF]
set top_spef [required_file TOP_SPEF]
set sdc [file join $root constraints sch_top.$mode.sdc]
if {![file readable $sdc]} {
  error "$sdc does not exist"
}

# standard cells at one corner, memories at their only corner
suppress_msg 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set corner_tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  set tag ${vt}_$corner_tag
  foreach file [list AO_${tag}_nldm_211120.lib.gz INVBUF_${tag}_nldm_220122.lib.gz \
                  OA_${tag}_nldm_211120.lib.gz SEQ_${tag}_nldm_220123.lib SIMPLE_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach memory {fakeram7_256x34 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# both levels, linked flat
read_verilog $port_netlist
read_verilog $top_netlist
link_design sch_top

set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "sch_port"} {
    lappend copies [get_full_name $instance]
  }
}
set copies [lsort -dictionary $copies]
if {$copies ne {u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5 u_port_6 u_port_7}} {
  error "expected the partition copies u_port_0 to u_port_7, found: $copies"
}
set partition_cells [llength [get_cells u_port_0/*]]
if {$partition_cells == 0} {
  error "u_port_0 is empty, so the partition netlist did not link into the top"
}

# Cells without a timing view are linked as black boxes, which would cut their paths without a
# word. Only the physical cells (taps, fill, decap) may lack one.
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [regexp {^u_port_[1-7]/} [get_full_name $instance]]} {
    continue
  }
  set master [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] eq "NULL" && ![string match {TAPCELL*} $master] \
        && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
    dict incr missing $master
  }
}
if {[dict size $missing]} {
  error "cells without a timing view: $missing"
}

# For a self-test one copy reads a run-time copy of the partition's SPEF in which every capacitance
# is 50 times its value.
proc slow_parasitics {source target} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set head [lindex $fields 0]
    if {[string index $head 0] eq "*" && ![string is integer -strict [string range $head 1 end]]} {
      set section $head
      if {$head eq "*D_NET"} {
        lset fields 2 [expr {[lindex $fields 2] * 50}]
        set line [join $fields]
      }
    } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
      lset fields end [expr {[lindex $fields end] * 50}]
      set line [join $fields]
    }
    puts $output $line
  }
  close $input
  close $output
}

# parasitics, the top's and one copy of the partition's for each instance
set planted_copy [expr {[info exists ::env(PLANTED_COPY)] ? $::env(PLANTED_COPY) : ""}]
if {$planted_copy ne "" && $planted_copy ni $copies} {
  error "PLANTED_COPY names $planted_copy, which is no partition copy"
}
read_spef $top_spef
foreach copy $copies {
  if {$copy eq $planted_copy} {
    set planted_spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] slow_[pid].spef]
    slow_parasitics $port_spef $planted_spef
    puts "planted: $copy reads its parasitics with every capacitance times 50"
    read_spef -path $copy $planted_spef
    file delete $planted_spef
  } else {
    read_spef -path $copy $port_spef
  }
}

# A driver that the extraction left out counts unless its net has no load.
proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $last < $first} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
set unannotated {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    set pin [expr {$port eq "" ? "" : [sta::get_port_pin [lindex $port 0]]}]
  }
  if {$pin eq "" || [has_load [lindex $pin 0]]} {
    lappend unannotated $name
  }
}
set partial {}
foreach line [lrange $lines [expr {$last + 1}] end] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {[llength $unannotated] || [llength $partial]} {
  error "parasitics are missing for [llength $unannotated] drivers with loads ([lrange $unannotated 0 9])\
    and for some loads of [llength $partial] drivers ([lrange $partial 0 9])"
}

# constraints of the mode, after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each copy's MAC status FIFO and synchronizers cross between its port_clk and core_clk. The
# partition's constraints bound those crossings, but the top's cannot, because at the top the
# partition is a timing model and the exceptions would match no path. The flat view takes the
# partition's bound of one core period, with no hold check, on every copy.
if {$mode eq "func"} {
  foreach copy $copies {
    set port_clock port_clk_[string range $copy end end]
    set_max_delay -ignore_clock_latency 1250 -from [get_clocks $port_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $port_clock] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks $port_clock]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $port_clock]
  }
}

puts "sch_top flat, $mode mode, corner $corner_tag"
puts "  partition netlist  $port_netlist"
puts "  top netlist        $top_netlist"
puts "  partition SPEF     $port_spef"
puts "  top SPEF           $top_spef"
puts "  constraints        $sdc"
puts "  instances          [llength [get_cells -hierarchical *]], $partition_cells in each partition"
puts "  loaded in          [expr {[clock seconds] - $started}] s"
