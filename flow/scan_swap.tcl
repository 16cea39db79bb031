source flow/setup.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizers keep their cells
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# what stays out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match {SDFH*} $name] && ![string match {ICG*} $name]} {
    puts "not in a chain: [$inst getName] ($name)"
  }
}

write_db $::env(OUTPUT)
