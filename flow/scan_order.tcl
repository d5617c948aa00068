namespace eval scan_order {
  source [file join [file dirname [info script]] scan_chain.tcl]

  variable block [ord::get_db_block]

  # the scan element after a net, through repeaters
  proc successor {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set through [passes_through $inst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
          }
        } elseif {[$inst getName] eq "scan_lockup" || [string match scan_out_buffer_* [$inst getName]]} {
          lappend found $inst
        } elseif {[llength $through] == 2 && [[lindex $through 1] getNet] ne "NULL"} {
          lappend pending [[lindex $through 1] getNet]
        }
      }
    }
    if {[llength $found] != 1} {
      error "scan: [llength $found] scan elements follow net [$net getName]"
    }
    return [lindex $found 0]
  }

  proc elements {chain} {
    variable block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set found {}
    while {[llength $found] <= [llength [$block getInsts]]} {
      set element [successor $net]
      lappend found $element
      if {[string match scan_out_buffer_* [$element getName]]} {
        return $found
      }
      set net [[$element findITerm [expr {[$element getName] eq "scan_lockup" ? "Q" : "QN"}]] getNet]
    }
    error "scan: chain $chain loops"
  }

  proc clock_net {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName] has no clock"
    }
    return $net
  }

  # Flops are grouped by the net that clocks them, so that a hop within a
  # group has a common clock path up to the last wire. Groups follow the
  # curve by their centre. Where two groups meet, the later clocked one is
  # put first when the two are near each other, since a launch after the
  # capture adds to hold.
  proc order_by_leaf {flops arrival} {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [clock_net $flop] $flop
    }
    set keyed {}
    dict for {net members} $groups {
      lassign [centre_of $members] x y
      set total 0.0
      foreach flop $members {
        set total [expr {$total + [dict get $arrival $flop]}]
      }
      lappend keyed [list [curve_position_at $x $y] [$net getName] [along_curve $members] \
        [expr {$total / [llength $members]}] $x $y]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set keyed [swap_neighbours $keyed]
    set ordered {}
    foreach entry $keyed {
      lappend ordered {*}[lindex $entry 2]
    }
    return [list $ordered [llength $keyed]]
  }

  # One pass over neighbouring groups: B and C trade places in A B C D
  # when that lowers the sum of what each capture clock lags its launch
  # clock at the three boundaries, and the wire grows by less than the limit.
  proc swap_neighbours {keyed} {
    variable swap_limit
    set count [llength $keyed]
    for {set index 1} {$index + 2 < $count} {incr index} {
      lassign [lrange $keyed [expr {$index - 1}] [expr {$index + 2}]] a b c d
      set before [expr {[late_capture $a $b] + [late_capture $b $c] + [late_capture $c $d]}]
      set after [expr {[late_capture $a $c] + [late_capture $c $b] + [late_capture $b $d]}]
      set grown [expr {[span $a $c] + [span $c $b] + [span $b $d] - [span $a $b] - [span $b $c] - [span $c $d]}]
      if {$after < $before && $grown < $swap_limit} {
        lset keyed $index $c
        lset keyed [expr {$index + 1}] $b
      }
    }
    return $keyed
  }

  proc late_capture {launch capture} {
    return [expr {max(0.0, [lindex $capture 3] - [lindex $launch 3])}]
  }

  proc span {first second} {
    return [expr {abs([lindex $first 4] - [lindex $second 4]) + abs([lindex $first 5] - [lindex $second 5])}]
  }

  proc curve_position_at {x y} {
    variable block
    set die [$block getDieArea]
    set span [expr {double(max([$die dx], [$die dy]))}]
    set size 1024
    set x [expr {int($x * ($size - 1) / $span)}]
    set y [expr {int($y * ($size - 1) / $span)}]
    set position 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
      set right [expr {($x & $step) > 0}]
      set up [expr {($y & $step) > 0}]
      incr position [expr {$step * $step * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$size - 1 - $x}]
          set y [expr {$size - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    return $position
  }

  proc along_curve {insts} {
    set keyed {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend keyed [list [curve_position_at [$box xCenter] [$box yCenter]] [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  }

  proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
      set box [$inst getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  proc link {pin net} {
    set old [$pin getNet]
    if {$old eq $net} {
      return ""
    }
    if {$old ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    return $old
  }

  # a swap may lengthen the scan wires by up to 10 um
  variable swap_limit [expr {10.0 * [$block getDbUnitsPerMicron]}]

  proc run {} {
    variable block

    # chains as stitched at placement
    set chains 16
    set core_order {}
    set ring_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set elements [elements $chain]
      set chain_input($chain) [[[lindex $elements 0] findITerm SI] getNet]
      set chain_output($chain) [lindex $elements end]
      set in_ring 0
      foreach element [lrange $elements 0 end-1] {
        if {[$element getName] eq "scan_lockup"} {
          set in_ring 1
          set lockup $element
          set lockup_tail [lindex $core_order end]
        } elseif {$in_ring} {
          lappend ring_order $element
        } else {
          lappend core_order $element
        }
      }
    }
    set ring_domain [dict create]
    foreach flop $ring_order {
      dict set ring_domain $flop 1
    }

    # early clock arrival at each flop
    set arrival [dict create]
    foreach clock {clk ring_clk} {
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set time [get_property $pin arrival_min_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
          dict set arrival $inst $time
        }
      }
    }
    foreach flop [concat $core_order $ring_order] {
      if {![dict exists $arrival $flop]} {
        error "scan: no clock arrival at [$flop getName]"
      }
    }

    # The flop before the lockup latch and the ring flops at both ends of
    # chain 15 stay, so that the latch stays beside its neighbours and the
    # crossing to scan_out[15] keeps its name.
    set core_flops [lsearch -all -inline -not -exact $core_order $lockup_tail]
    lassign [order_by_leaf $core_flops $arrival] core_flops core_groups
    lappend core_flops $lockup_tail
    set ring_first [lindex $ring_order 0]
    set ring_last [lindex $ring_order end]
    lassign [order_by_leaf [lrange $ring_order 1 end-1] $arrival] ring_middle ring_groups
    set ring_order [concat [list $ring_first] $ring_middle [list $ring_last]]
    set cut [cut_chains $core_flops [llength $ring_order] $chains $ring_domain]

    # relink, then drop the repeaters that the old links leave without loads
    set changed 0
    set old_nets {}
    set same_leaf 0
    set hops 0
    set longest 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set flops [lindex $cut $chain]
      set net $chain_input($chain)
      set previous ""
      foreach flop $flops {
        set old [link [$flop findITerm SI] $net]
        if {$old ne ""} {
          lappend old_nets $old
          incr changed
        }
        if {$previous ne ""} {
          incr hops
          if {[clock_net $previous] eq [clock_net $flop]} {
            incr same_leaf
          }
          set span [expr {abs([[$previous getBBox] xCenter] - [[$flop getBBox] xCenter]) + \
            abs([[$previous getBBox] yCenter] - [[$flop getBBox] yCenter])}]
          set longest [expr {max($longest, $span)}]
        }
        set previous $flop
        set net [net_of [$flop findITerm QN]]
      }
      if {$chain == $chains - 1} {
        if {$previous ne $lockup_tail} {
          error "scan: chain $chain no longer ends on [$lockup_tail getName] before the lockup latch"
        }
        set net [net_of [$lockup findITerm Q]]
        foreach flop $ring_order {
          set old [link [$flop findITerm SI] $net]
          if {$old ne ""} {
            lappend old_nets $old
            incr changed
          }
          set net [net_of [$flop findITerm QN]]
        }
      }
      set old [link [$chain_output($chain) findITerm A] $net]
      if {$old ne ""} {
        lappend old_nets $old
        incr changed
      }
      puts "scan: chain $chain of [expr {[llength $flops] + ($chain == $chains - 1 ? [llength $ring_order] : 0)}] flops after ordering"
    }

    set removed 0
    set gone [dict create]
    while {[llength $old_nets] > 0} {
      set old_nets [lassign $old_nets net]
      if {[dict exists $gone $net] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || [llength [passes_through $driver]] != 2} {
        continue
      }
      set input [[lindex [passes_through $driver] 0] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict set gone $net 1
      if {$input ne "NULL"} {
        lappend old_nets $input
      }
      incr removed
    }

    # the chains as relinked: every flop once, within one flop of each other
    set lengths {}
    set seen 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set elements [elements $chain]
      set flops [lsearch -all -inline -not -regexp [lmap element $elements {$element getName}] {^(scan_lockup|scan_out_buffer_.*)$}]
      lappend lengths [llength $flops]
      incr seen [llength $flops]
      if {$chain == $chains - 1 && [lindex $elements end-1] ne $ring_last} {
        error "scan: chain $chain does not end on [$ring_last getName]"
      }
    }
    set expected [expr {[llength $core_flops] + [llength $ring_order]}]
    if {$seen != $expected || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      error "scan: chains of $lengths flops after ordering, $seen flops against $expected"
    }

    set units [$block getDbUnitsPerMicron]
    puts [format "scan: %d core flops in %d clock groups and %d ring flops in %d, %d links changed, %d repeaters removed" \
      [llength $core_flops] $core_groups [llength $ring_order] $ring_groups $changed $removed]
    puts [format "scan: %d of %d core hops within one clock group, longest %.1f um" \
      $same_leaf $hops [expr {double($longest) / $units}]]
  }
}

scan_order::run

# Hold is repaired first with the kit's delay cells, which the platform
# bars. An HB3xp67 gives 33 to 37 ps at FF for the area of a BUFx3, which
# gives 14 to 15, and the memories' 50 ps hold takes several such steps on
# every data bit. The bar is put back before the repair of setup and hold
# that follows, so that no other step picks them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
