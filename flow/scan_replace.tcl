set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en drives nothing"
}

# Each flop becomes the scan flop of the same drive. SDFH has only QN, as
# DFFHQN does, so the stored value keeps its polarity and the chains invert.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    error "scan: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx$drive$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops"
