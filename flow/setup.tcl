set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [string toupper $corner]

# one corner, or several for hold repair (CORNERS="ss ff")
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

# standard cells
source $platform/liberty_suppressions.tcl
foreach lib_corner $corners {
  set tag_corner [string toupper $lib_corner]
  foreach vt {LVT RVT SLVT} {
    set tag ${vt}_$tag_corner
    foreach file [list AO_${tag}_nldm_211120.lib.gz INVBUF_${tag}_nldm_220122.lib.gz \
                    OA_${tag}_nldm_211120.lib.gz SEQ_${tag}_nldm_220123.lib SIMPLE_${tag}_nldm_211120.lib.gz] {
      read_corner_liberty $lib_corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
}

# the memories have a typical view only, the partition one view a corner
set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/sch_port/views"}]
set memories {fakeram7_256x34 fakeram_256x64}
if {$level == "sch_top"} {
  foreach lib_corner $corners {
    foreach memory $memories {
      read_corner_liberty $lib_corner $platform/lib/NLDM/$memory.lib
    }
    read_corner_liberty $lib_corner $port_views/sch_port_$lib_corner.lib
  }
}

# design
if {[file extension $::env(INPUT)] == ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level == "sch_top"} {
    foreach memory $memories {
      read_lef $platform/lef/$memory.lef
    }
    read_lef $port_views/sch_port.lef
  }
  read_verilog $::env(INPUT)
  link_design $level
} else {
  read_db $::env(INPUT)
}

set sdc [expr {$level == "sch_top" ? $::env(TOP_SDC) : $::env(PORT_SDC)}]
if {![info exists ::constraints_after_extraction]} {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
