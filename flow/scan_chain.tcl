# the input and output of a buffer or inverter, else nothing
proc passes_through {inst} {
  if {[[$inst getMaster] isSequential]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on the first stage of a synchronizer, whose data come
# from the other clock domain or from an asynchronous reset port.
proc first_stage {flop ring_domain} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [expr {[dict exists $ring_domain $driver] != [dict exists $ring_domain $flop]}]
    }
    set through [passes_through $driver]
    if {[llength $through] != 2} {
      return 0
    }
    set net [[lindex $through 0] getNet]
  }
  return 0
}

proc move_first_stage_back {flops ring_domain} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index] $ring_domain]} {
      set flop [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      return [linsert $flops end $flop]
    }
  }
  error "scan: every flop of a chain is a synchronizer's first stage"
}

# Core flops in curve order, cut into chains within one flop of each other.
# The last chain also carries the ring flops behind its lockup latch, so its
# core part is that much shorter.
proc cut_chains {ordered ring_count chains ring_domain} {
  set total [expr {[llength $ordered] + $ring_count}]
  set shortest [expr {$total / $chains}]
  if {$shortest < $ring_count} {
    error "scan: $ring_count ring flops do not fit in a chain of $shortest"
  }
  set cut {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$shortest + ($chain < $total % $chains)}]
    if {$chain == $chains - 1} {
      set length [expr {$length - $ring_count}]
    }
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    if {$chain < $chains - 1} {
      set members [move_first_stage_back $members $ring_domain]
    }
    lappend cut $members
    incr start $length
  }
  return $cut
}
