namespace eval revision_ties {
  set block [ord::get_db_block]

  # The unused tie cell of each revision bit drives nothing, so the placer
  # has no reason to keep it near the bit. It goes beside the one in use.
  set pairs 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set ties {}
    foreach kind {high low} {
      set inst [$block findInst "u_ring_node.u_revision.g_bit\[$bit\].u_$kind"]
      if {$inst eq "NULL"} {
        error "revision: bit $bit has no $kind tie cell"
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      lappend ties [list $loads $inst]
    }
    set ties [lsort -integer -decreasing -index 0 $ties]
    lassign [lindex $ties 0] used_loads used
    lassign [lindex $ties 1] spare_loads unused
    if {$used_loads == 0 || $spare_loads != 0} {
      error "revision: bit $bit has ties with $used_loads and $spare_loads loads"
    }
    lassign [$used getLocation] x y
    $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $unused setPlacementStatus PLACED
    incr pairs
  }
  puts "revision: $pairs unused tie cells placed beside the ones in use"
}
