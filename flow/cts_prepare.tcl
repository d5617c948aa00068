set db [ord::get_db]
set block [ord::get_db_block]

# Each memory is clocked through a clock gate of its own, which the tree
# builder balances as any other gate. Hung straight on the clock net, the
# memories would get a macro tree of their own, clocked well before the
# flops around them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock tree: memory [$inst getName] has no connected clk pin"
  }
  set gated 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    error "clock tree: memory [$inst getName] is not clocked through a clock gate"
  }
}

# The clock gates come from synthesis at the smallest size, whose slow edge
# on a gated branch put the pln_ port registers 77 ps behind the rest of the
# tree. They are taken to the x4 size, LVT as the other clock cells.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst swapMaster $gate_master
    puts "clock tree: [$inst getName] taken to [$gate_master getName]"
  }
}

# The port gate's enable comes from pln_ready with 613 ps of the period
# already spent outside, and the tree clocks the gate 170 to 200 ps before
# its registers. Its SLVT twin sets up 8 ps sooner and passes the clock
# 4 ps sooner.
# A port register with a hold multiplexer in place of the gate takes
# pln_ready at its D inputs instead.
set port_gate [$block findInst u_plane_buffer.u_port_gate.u_cell]
if {$port_gate ne "NULL"} {
  $port_gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  puts "clock tree: [$port_gate getName] taken to ICGx4_ASAP7_75t_SL"
} else {
  puts "clock tree: no port clock gate"
}
