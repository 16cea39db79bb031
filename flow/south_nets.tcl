# The top's south ports (MAC, port clock, port reset and the partitions' scan pins) are wired
# straight to the partition pins 4.3 um above them, and no top row lies between. A buffer or delay
# cell on such a net is legalized in the band, 200 um to the north, and the net then runs up and back
# (run T2: 540 of 620 slew misses). These nets keep no top cell; the partition serves them behind its
# pins. Nets that fan out (time bus, scan enable, resets) are buffered as before.
proc south_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL"} {
      continue
    }
    # a port and one partition pin, nothing else
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [[[[lindex $iterms 0] getInst] getMaster] getName] == "sch_port"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set_dont_touch [get_nets [south_nets]]
puts "south nets kept free of top cells: [llength [south_nets]]"
