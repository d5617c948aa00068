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

# A register is cloned when it misses timing and its loads spread over more
# than one region of the array. Each copy takes an equal share of the loads,
# cut along the longer side of their box.
set min_fanout 8
set min_spread 20.0
set share_span 20.0
set max_copies 3

set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm QN] getNet] eq "NULL"} {
    continue
  }
  set loads [functional_loads $inst]
  set fanout [llength $loads]
  if {$fanout < $min_fanout || [llength [[[$inst findITerm QN] getNet] getBTerms]] > 0} {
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
  if {$spread < $min_spread} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack >= 0} {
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
    foreach pin {D CLK SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$inst getName]_clone$copy"]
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
puts "cloning: [llength $record] registers cloned"

repair_design
