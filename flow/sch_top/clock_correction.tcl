# Clock delays of the top's estimates, corrected toward its extraction.
#
# The tree stage balances the partitions' trunks against the top's own tree, and the global-route stage
# repairs hold, on estimated parasitics. On routed T12 the two parts of the clock came out of extraction
# on opposite sides of their estimates: the trunks, long M6 wires run side by side in the channel, came
# later (pins 227.9 ps after the core_clk pin at SS, against 206.3 ps on the placement estimate), and the
# top's tree of short nets came earlier (its registers 18.6 ps earlier). The partitions' registers thus
# stood 40 to 58 ps later against the top's than the tree stage had balanced them, and the balance stage
# made that up at SS with threshold swaps, which gain little at FF: T12 missed hold by -23.1 ps into the
# partitions after its ECO stage.
#
# The correction scales the delays of the trunks' cells and wires, and of the top tree's cells and wires
# after the clock mux, by the ratio of extracted to estimated delay on T12 (5_1_grt.odb and its detailed
# route, flow of commit dad9314), as timing derates on those objects on top of the constraints' 5% OCV.
# The balance buffers ahead of the mux are left as estimated, since extraction gives them within 1 ps.
# Each factor is the mean of the SS and FF ratios, which differ by 1 to 5%. Trunk: the mean arrival at the
# eight partition pins; tree: the top's registers' mean arrival less the arrival at the mux's input. The
# scan gate's own two buffers take core_clk's factor (scan_clk's tree ratio, 0.958, is core_clk's).
#
# estimate: placement or global
set ::clock_correction_factors {
  placement {trunk_core_clk 1.123 trunk_ring_clk 1.170 trunk_scan_clk 1.191
             tree_core_clk 0.954 tree_ring_clk 0.915 tree_scan_clk 0.954}
  global {trunk_core_clk 1.143 trunk_ring_clk 1.190 trunk_scan_clk 1.216
          tree_core_clk 0.932 tree_ring_clk 0.912 tree_scan_clk 0.932}
}

# the cells and nets of the top's trees, one group a clock: from the clock mux (for scan_clk the scan
# gate ahead of both muxes) down to the registers and the SRAMs. The partitions' trunks are not part of
# them. core_clk is walked first, so that the muxes' shared trees belong to the clock they serve.
proc top_tree_objects {} {
  set block [ord::get_db_block]
  set groups {}
  set seen {}
  foreach clock {core_clk ring_clk scan_clk} {
    # roots: the cells driven by the last balance buffer of the clock, or by the clock port
    set queue {}
    set net [[$block findBTerm $clock] getNet]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ${clock}_balance_top_* [$inst getName]]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {![string match ${clock}_trunk_* [$inst getName]]
                  && ![string match ${clock}_balance_trunk_* [$inst getName]]
                  && ![[$inst getMaster] isBlock]} {
          lappend queue $inst
        }
      }
      if {$next == ""} {
        break
      }
      set net $next
    }
    set roots [llength $queue]
    set cells {}
    set nets {}
    set visited 0
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set root [expr {$visited < $roots}]
      incr visited
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      # a register's output is not a clock net: the walk ends at the registers
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"
            && ($root || [[$iterm getNet] getSigType] == "CLOCK")} {
          lappend outputs [$iterm getNet]
        }
      }
      if {![llength $outputs]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells [$inst getName]
      foreach output $outputs {
        lappend nets [$output getName]
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            lappend queue [$load getInst]
          }
        }
      }
    }
    dict set groups $clock [list $cells $nets]
  }
  return $groups
}

proc trunk_objects {clock} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${clock}_trunk_* $name] || [string match ${clock}_balance_trunk_* $name]} {
      lappend cells $name
      lappend nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  return [list $cells $nets]
}

proc escape_names {names} {
  lmap name $names {string map {[ \\[ ] \\]} $name}
}

proc derate_objects {factor cells nets} {
  set early [expr {0.95 * $factor}]
  set late [expr {1.05 * $factor}]
  if {[llength $cells]} {
    set found [get_cells [escape_names $cells]]
    set_timing_derate -cell_delay -early $early $found
    set_timing_derate -cell_delay -late $late $found
  }
  if {[llength $nets]} {
    set found [get_nets [escape_names $nets]]
    set_timing_derate -net_delay -early $early $found
    set_timing_derate -net_delay -late $late $found
  }
}

proc correct_clock_estimate {estimate} {
  set factors [dict get $::clock_correction_factors $estimate]
  set line "clock correction ($estimate estimate):"
  foreach clock {core_clk ring_clk scan_clk} {
    lassign [trunk_objects $clock] cells nets
    if {[llength $cells] < 11} {
      error "clock correction: the trunk of $clock has [llength $cells] cells"
    }
    set factor [dict get $factors trunk_$clock]
    derate_objects $factor $cells $nets
    append line [format " %s trunk %.3f on %d cells," $clock $factor [llength $cells]]
  }
  dict for {clock objects} [top_tree_objects] {
    lassign $objects cells nets
    if {$clock != "scan_clk" && [llength $cells] < 10} {
      error "clock correction: the top's $clock tree has [llength $cells] cells"
    }
    set factor [dict get $factors tree_$clock]
    derate_objects $factor $cells $nets
    append line [format " %s tree %.3f on %d cells and %d nets," $clock $factor [llength $cells] [llength $nets]]
  }
  puts [string trimright $line ,]
}
