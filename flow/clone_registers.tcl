source [file join [file dirname [info script]] scan_chain.tcl]

# this stage of the stock flow leaves the barred cells free for its repair
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc output_slack {inst} {
  set slack [get_property [get_pins "[sta_name $inst]/QN"] slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e30
  }
  return $slack
}

# functional loads of a register; the next flop of its scan chain stays with it
proc functional_loads {inst} {
  set net [[$inst findITerm QN] getNet]
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A register is cloned when its loads spread over more than one region of
# the array and the slack of its paths here is below the guard band, which
# covers what those paths lost between placement and sign-off in earlier
# runs. Each copy takes an equal share of the loads, cut along the longer
# side of their box.
set min_fanout 8
set min_spread 20.0
set share_span 20.0
set max_copies 3
set slack_margin 15.0

# a trial run raises the guard band, to exercise cloning and restitching
if {[info exists ::env(CLONE_SLACK_MARGIN)]} {
  set slack_margin $::env(CLONE_SLACK_MARGIN)
}

# every register with four loads or more is listed with its slack, for the record
set listed {}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm QN] getNet] eq "NULL"} {
    continue
  }
  set loads [functional_loads $inst]
  set fanout [llength $loads]
  if {$fanout < 4 || [llength [[[$inst findITerm QN] getNet] getBTerms]] > 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {[$box xCenter] / $units}]
    lappend ys [expr {[$box yCenter] / $units}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$width + $height}]
  set slack [output_slack $inst]
  set considered [expr {$fanout >= $min_fanout && $spread >= $min_spread}]
  lappend listed [list $inst $fanout $spread $slack $considered]
  if {!$considered} {
    continue
  }
  if {$slack >= $slack_margin} {
    continue
  }

  # operand selects and the reciprocal's result first, then by slack
  set rank 1
  if {[string match -nocase *operand_crossbar* [$inst getName]] || [string match -nocase *reciprocal* [$inst getName]]} {
    set rank 0
  }
  lappend candidates [list $rank $slack $inst $fanout [expr {$width >= $height}] $spread]
}

set record {}
foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $candidates]] {
  lassign $candidate rank slack inst fanout wide spread
  set copies [expr {min($max_copies, int($spread / $share_span), $fanout / 4 - 1)}]
  if {$copies < 1} {
    continue
  }

  set keyed {}
  foreach iterm [functional_loads $inst] {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [expr {$wide ? [$box xCenter] : [$box yCenter]}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set shares {}
  for {set share 0} {$share <= $copies} {incr share} {
    set first [expr {$share * [llength $keyed] / ($copies + 1)}]
    set last [expr {($share + 1) * [llength $keyed] / ($copies + 1) - 1}]
    lappend shares [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]
  }

  # the original keeps the share nearest to it
  set origin [$inst getBBox]
  set nearest 0
  set best 1e30
  for {set share 0} {$share <= $copies} {incr share} {
    set x 0.0
    set y 0.0
    foreach iterm [lindex $shares $share] {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set count [llength [lindex $shares $share]]
    set centre($share) [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    set distance [expr {abs([lindex $centre($share) 0] - [$origin xCenter]) + abs([lindex $centre($share) 1] - [$origin yCenter])}]
    if {$distance < $best} {
      set best $distance
      set nearest $share
    }
  }

  set copy 0
  set clones [list $inst]
  for {set share 0} {$share <= $copies} {incr share} {
    if {$share == $nearest} {
      continue
    }
    incr copy
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$copy"]
    # the scan input is left to the restitch below
    foreach pin {D CLK SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    # the net's name differs from the clone's, since the extracted parasitics
    # name both from one map and a shared name loses the net (run clone-1)
    set net [odb::dbNet_create $block "[$inst getName]_clone${copy}_out"]
    [$clone findITerm QN] connect $net
    foreach iterm [lindex $shares $share] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $clone
    }
    $clone setLocation {*}$centre($share)
    $clone setPlacementStatus PLACED
    lappend clones $clone
  }
  lappend record [list $inst $fanout $copies $slack $clones]
}

# Restitch: every clone joins the scan chain straight after its original,
# and the chains are cut again within one flop of each other, so that each
# clone is a scan element of its own.
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set through [passes_through $inst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {$pin eq "SI"} {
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

proc chain_elements {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while 1 {
    set element [scan_successor $net]
    lappend elements $element
    if {[string match scan_out_buffer_* [$element getName]]} {
      return $elements
    }
    set net [[$element findITerm [expr {[$element getName] eq "scan_lockup" ? "Q" : "QN"}]] getNet]
  }
}

if {[llength $record] > 0} {
  set chains 16
  set core_order {}
  set ring_order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [chain_elements $block $chain]
    set ends($chain) [lindex $elements end]
    set previous "scan_in"
    set in_ring 0
    foreach element [lrange $elements 0 end-1] {
      set before($element) $previous
      set previous $element
      if {[$element getName] eq "scan_lockup"} {
        set in_ring 1
      } elseif {$in_ring} {
        lappend ring_order $element
      } else {
        lappend core_order $element
      }
    }
    set before($ends($chain)) $previous
  }
  set ring_domain [dict create]
  foreach flop $ring_order {
    dict set ring_domain $flop 1
  }

  foreach entry $record {
    set clones [lindex $entry 4]
    set inst [lindex $clones 0]
    set copies [lrange $clones 1 end]
    if {[dict exists $ring_domain $inst]} {
      set index [lsearch -exact $ring_order $inst]
      set ring_order [linsert $ring_order [expr {$index + 1}] {*}$copies]
      foreach clone $copies {
        dict set ring_domain $clone 1
      }
    } else {
      set index [lsearch -exact $core_order $inst]
      if {$index < 0} {
        error "scan: [$inst getName] is on no chain"
      }
      set core_order [linsert $core_order [expr {$index + 1}] {*}$copies]
    }
  }

  set lockup [$block findInst scan_lockup]
  set cut [cut_chains $core_order [llength $ring_order] $chains $ring_domain]
  set changed 0
  set old_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lindex $cut $chain]
    if {$chain == $chains - 1} {
      lappend elements $lockup {*}$ring_order
    }
    lappend elements $ends($chain)
    set previous "scan_in"
    foreach element $elements {
      if {![info exists before($element)] || $before($element) ne $previous} {
        if {$previous eq "scan_in"} {
          set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        } elseif {$previous eq $lockup} {
          set net [net_of [$lockup findITerm Q]]
        } else {
          set net [net_of [$previous findITerm QN]]
        }
        if {$element eq $lockup} {
          set pin [$element findITerm D]
        } elseif {$element eq $ends($chain)} {
          set pin [$element findITerm A]
        } else {
          set pin [$element findITerm SI]
        }
        if {[$pin getNet] ne "NULL"} {
          lappend old_nets [$pin getNet]
          $pin disconnect
        }
        $pin connect $net
        incr changed
      }
      set previous $element
    }
  }

  # repeaters that the new links left without loads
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
  puts "scan: [llength $core_order] core and [llength $ring_order] ring flops restitched after cloning, $changed links changed, $removed repeaters removed"
}

estimate_parasitics -placement
file mkdir $::env(REPORTS_DIR)
set table [open $::env(REPORTS_DIR)/clone_registers.csv w]
puts $table "register,fanout,clones,slack_before_ps,slack_after_ps"
foreach entry $record {
  lassign $entry inst fanout copies slack clones
  set after [tcl::mathfunc::min {*}[lmap clone $clones {output_slack $clone}]]
  puts $table [format "%s,%d,%d,%.1f,%.1f" [sta_name $inst] $fanout $copies $slack $after]
}
close $table
set table [open $::env(REPORTS_DIR)/clone_candidates.csv w]
puts $table "register,fanout,spread_um,slack_ps,considered"
foreach entry $listed {
  lassign $entry inst fanout spread slack considered
  puts $table [format "%s,%d,%.1f,%.1f,%d" [sta_name $inst] $fanout $spread $slack $considered]
}
close $table
puts "cloning: [llength $record] registers cloned"

repair_design
