set db [ord::get_db]
set block [ord::get_db_block]

# The tree builder would put the memories on a macro tree of their own,
# clocked well before the flops around them. Their clock pins are taken off
# the clock net here and hung on a leaf of the register tree once it is
# built (cts_repair.tcl).
set ::detached_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock tree: memory [$inst getName] has no connected clk pin"
  }
  lappend ::detached_memory_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::detached_memory_clocks] != 6} {
  error "clock tree: expected 6 memory clock pins, found [llength $::detached_memory_clocks]"
}
puts "clock tree: [llength $::detached_memory_clocks] memory clock pins detached"

# The clock gates come from synthesis at the smallest size, whose slow edge
# on a gated branch put the pln_ port registers 77 ps behind the rest of the
# tree. They are taken to the x4 size, LVT as the other clock cells.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    puts "clock tree: [$inst getName] taken to [$gate_master getName]"
  }
}
