source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CHAINS)
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 400}]

# scan flops by functional clock; scan_clk reaches every flop, so it names none
set domain_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name == "scan_clk"} {
    continue
  }
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock_name
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[dict exists $flops unclocked]} {
  error "[llength [dict get $flops unclocked]] scan flops have no functional clock"
}

# chains of this level: at the top, scan ports that reach a partition belong to it
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set own 1
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set own 0
      }
    }
  }
  if {$own} {
    set box [$bterm getBBox]
    lappend ports [list $index [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
if {[llength $ports] != $chain_count} {
  error "[llength $ports] scan ports for $chain_count chains"
}

# at least one chain per domain and none over the limit, spare chains to the longest
set chains {}
set spare $chain_count
dict for {domain members} $flops {
  set count [expr {max(1, int(ceil([llength $members] / double($chain_limit))))}]
  dict set chains $domain $count
  incr spare -$count
}
if {$spare < 0} {
  error "[expr {$chain_count - $spare}] chains needed, $chain_count available"
}
while {$spare > 0} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains {
    set length [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
  incr spare -1
}

# each domain in vertical stripes of equal count, each stripe up one half and down the other
set groups {}
dict for {domain members} $flops {
  set count [dict get $chains $domain]
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $members [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
    set centre [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2.0}]
    lappend groups [list $centre $domain [concat $up $down]]
  }
}

# pair stripes and ports from west to east
set groups [lsort -real -index 0 $groups]
set ports [lsort -real -index 1 $ports]

proc remove_dangling {net} {
  # a net left with drivers only is removed, with its driver
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open build/$level/reports/scan_chains.txt w]
puts $report "chain domain flops first last"
foreach group $groups port $ports {
  lassign $group centre domain members
  set index [lindex $port 0]

  # a chain never ends on the first stage of a synchronizer: the last flop that is not one moves to the end
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *stage_first* [[lindex $members $last 0] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $index holds only first stages of synchronizers"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$in_bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_bterm connect $net
  }
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # the RTL ties scan_out low until the chain is stitched
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net != "NULL"} {
    $out_bterm disconnect
    remove_dangling $old_net
  }
  $out_bterm connect $net

  puts $report [format "%d %s %d %s %s" $index $domain [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts [exec cat build/$level/reports/scan_chains.txt]

write_db $::env(OUTPUT)
