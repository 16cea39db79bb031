set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]
set planted [expr {$self_test || ([info exists ::env(PLANTED_MIX)] && $::env(PLANTED_MIX) eq "1")}]
set slvt_limit 25.0
set hold_limit 8.0

proc required_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name names $::env($name), which does not exist"
  }
  return $::env($name)
}

# Taps, fill and decap are physical cells and do not count. Hold buffers are the buffers that
# repair_timing -hold inserts, which it names hold followed by a number.
proc counted {master} {
  set type [$master getType]
  set name [$master getName]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}]
}

proc is_hold_buffer {instance} {
  return [expr {[regexp {^hold[0-9]+$} [$instance getName]]
                && [regexp {^(BUF|HB)} [[$instance getMaster] getName]]}]
}

proc measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set holds 0
  set hold_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![counted $master]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string first _SL [$master getName]] >= 0} {
      incr slvt
    }
    if {[is_hold_buffer $instance]} {
      incr holds
      set hold_area [expr {$hold_area + $size}]
    }
  }
  if {$cells == 0} {
    error "[$block getName] has no standard cells"
  }
  return [list $cells $slvt $area $holds $hold_area]
}

# The self-test swaps a third of the cells that have an SLVT twin to that twin and adds unconnected
# buffers, named as hold buffers, up to 9% of the cell area, all in its own copy of the database.
proc plant {block database} {
  set dbu [$block getDbUnitsPerMicron]
  set swapped 0
  set index 0
  foreach instance [$block getInsts] {
    set name [[$instance getMaster] getName]
    if {![counted [$instance getMaster]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
      continue
    }
    if {[incr index] % 3} {
      continue
    }
    set twin [$database findMaster ${stem}SL]
    if {$twin ne "NULL" && [$instance swapMaster $twin]} {
      incr swapped
    }
  }
  lassign [measure $block] cells slvt area
  set buffer [$database findMaster BUFx2_ASAP7_75t_R]
  set size [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set added 0
  while {$added * $size < 0.09 * $area} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $added}]
    incr added
  }
  puts "planted: [$block getName] has $swapped cells swapped to SLVT and $added hold buffers added"
}

# A hand-off netlist is read with the kit's LEF into a block of its instances alone, which is all that
# the counts need. The partition is a macro of the top, and any other cell without a LEF is an error.
proc read_netlist {database file level} {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  odb::read_lef $database $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    odb::read_lef $database $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram7_256x34 fakeram_256x64} {
    odb::read_lef $database $platform/lef/$memory.lef
  }
  set chip [odb::dbChip_create $database [$database getTech]]
  set block [odb::dbBlock_create $chip $level]
  set input [open $file]
  set in_module 0
  set unknown {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
      set in_module [expr {$module eq $level}]
      continue
    }
    if {!$in_module || ![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
      continue
    }
    if {$cell in {module input output inout wire assign}} {
      continue
    }
    set name [string trimleft $name \\]
    set master [$database findMaster $cell]
    if {$master eq "NULL"} {
      if {$cell ne "sch_port"} {
        dict incr unknown $cell
      }
      continue
    }
    odb::dbInst_create $block $master $name
  }
  close $input
  if {[dict size $unknown]} {
    error "$file has cells without a LEF: $unknown"
  }
  return $block
}

set failures {}
puts [format "%-9s %8s %8s %7s %12s %8s %12s %7s" level cells SLVT "SLVT %" "area um2" "hold" "hold um2" "hold %"]
foreach level {sch_port sch_top} variable {PORT_ODB TOP_ODB} {
  set file [required_file $variable]
  if {$planted && $level eq "sch_port"} {
    set copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] planted_[pid][file extension $file]]
    file copy -force $file $copy
    set file $copy
  }
  set database [odb::dbDatabase_create]
  if {[file extension $file] eq ".v"} {
    set block [read_netlist $database $file $level]
  } else {
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
  }
  if {[$block getName] ne $level} {
    error "$file holds [$block getName], not $level"
  }
  if {$planted && $level eq "sch_port"} {
    plant $block $database
    file delete $file
  }
  lassign [measure $block] cells slvt area holds hold_area
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set hold_share [expr {100.0 * $hold_area / $area}]
  puts [format "%-9s %8d %8d %7.2f %12.1f %8d %12.1f %7.2f" $level $cells $slvt $slvt_share $area $holds \
          $hold_area $hold_share]
  puts [format "figure cells %s %d %d %.2f %.1f %d %.1f %.2f" $level $cells $slvt $slvt_share $area $holds \
          $hold_area $hold_share]
  if {$slvt_share > $slvt_limit} {
    lappend failures "$level: SLVT [format %.2f $slvt_share]% of cells, limit $slvt_limit%"
  }
  if {$hold_share >= $hold_limit} {
    lappend failures "$level: hold buffers [format %.2f $hold_share]% of cell area, limit under $hold_limit%"
  }
  odb::dbDatabase_destroy $database
}
puts "figures complete"

if {$self_test} {
  set caught [expr {[lsearch -glob $failures "sch_port: SLVT*"] >= 0 && [lsearch -glob $failures "sch_port: hold*"] >= 0}]
  if {$caught} {
    puts "SELF-TEST PASS: the doctored partition fails both limits"
    foreach failure $failures {
      puts "  $failure"
    }
    exit 0
  }
  puts "SELF-TEST FAIL: the doctored partition was not caught"
  exit 1
}
if {[llength $failures]} {
  puts "CELL MIX FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CELL MIX PASS"
