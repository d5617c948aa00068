set block [ord::get_db_block]

proc passes_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $outputs 0]
  }
  return ""
}

# leaf nets of the register tree: nets that reach flop clock pins from the
# clock's root through buffers and an even number of inverters, and through
# no clock gate
proc register_leaves {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        incr registers
        continue
      }
      set output [passes_through $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set flips [regexp {^(CK)?INV} [$master getName]]
        lappend nets [list [$output getNet] [expr {$inverted ^ $flips}]]
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# distance from a point to the nearest pin of a net, which is where the
# router will join a new sink to it
proc nearest_pin {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $best
}

# each memory clock pin goes to the nearest leaf net
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach entry $::detached_memory_clocks {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [register_leaves [$block findNet $root_name]] {
    set distance [nearest_pin $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf net of $root_name for $inst_name"
  }
  $iterm connect $best
  puts [format "clock tree: %s clk on %s, %.1f um from its nearest pin" $inst_name [$best getName] [expr {$best_distance / $units}]]
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The case analysis on scan_en is lifted so that the flow also repairs hold
# on the scan paths, which the shift mode times at every corner.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
