set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc note {message} {
  puts "  $message"
}

proc read_layout {def} {
  if {![file readable $def]} {
    error "cannot read $def"
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def holds no design"
  }
  return $block
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# core box and the areas of the standard cells and the macros, without taps and fill
proc areas {block} {
  set core [$block getCoreArea]
  set cells 0.0
  set count 0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [area_of $inst]}]
    } elseif {![string match -nocase *TAPCELL* [$master getName]] && ![string match -nocase *FILL* [$master getName]]
              && ![string match -nocase DECAP* [$master getName]]} {
      set cells [expr {$cells + [area_of $inst]}]
      incr count
    }
  }
  return [list [microns [$core dx]] [microns [$core dy]] $cells $macros $count]
}

# the specification's fixed outline, in um
set die_box {0 0 218.214 137.160}
set core_box {1.080 1.080 217.134 136.080}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc check_outline {block} {
  foreach {name box wanted} [list die [$block getDieArea] $::die_box core [$block getCoreArea] $::core_box] {
    set found [box_microns $box]
    set differs 0
    foreach value $found target $wanted {
      if {abs($value - $target) > 0.0005} {
        set differs 1
      }
    }
    if {$differs} {
      fail "$name is [lmap value $found {format %.3f $value}], not the fixed $wanted"
    } else {
      note "$name [lmap value $found {format %.3f $value}]"
    }
  }
}

proc check_all {} {
  set config_file $::env(CHECK_CONFIG)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }

  # routing layers in the flow's settings
  if {![file readable $config_file]} {
    error "cannot read $config_file"
  }
  set text [read [open $config_file]]
  foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
      fail "$variable is not set in $config_file"
    } elseif {$value ne $wanted} {
      fail "$variable is $value, not $wanted"
    } else {
      note "$variable = $value"
    }
  }

  # starting utilization and outline, from the floorplan
  set block [read_layout $::env(CHECK_FLOORPLAN)]
  check_outline $block
  lassign [areas $block] width height cells macros count
  set start [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  note [format "floorplan: core %.2f x %.2f um, %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $width $height $count $cells $macros $start]
  if {abs($start - 52.0) > 1.0} {
    fail [format "starting utilization %.1f%% is not 52%%" $start]
  }
  if {abs($width / $height - 1.6) > 0.01} {
    fail [format "core aspect %.3f is not 1.6 with the long side east to west" [expr {$width / $height}]]
  }

  set block [read_layout $::env(CHECK_PLACED)]
  check_outline $block
  check_placed $block
}

proc pin_face {inst} {
  # the macros' pins lie on their west face in R0
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return "" }
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc check_placed {block} {
  lassign [areas $block] width height cells macros count
  set final [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  note [format "placed: %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" $count $cells $macros $final]

  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_bottom [microns [$core yMin]]
  set core_right [microns [$core xMax]]
  set core_top [microns [$core yMax]]
  set die [$block getDieArea]
  set die_right [microns [$die xMax]]
  set die_top [microns [$die yMax]]

  # macros by master, in the order of their names
  set expected {fakeram_256x128 2 fakeram7_256x32 1 fakeram7_64x256 3}
  foreach {master count} $expected {
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend names [$inst getName]
      }
    }
    if {[llength $names] != $count} {
      fail "$count instances of $master expected, [llength $names] found"
      return
    }
    set found($master) [lmap name [lsort -dictionary $names] {$block findInst $name}]
  }
  set vertex0 [lindex $found(fakeram_256x128) 0]
  set vertex1 [lindex $found(fakeram_256x128) 1]
  set queue [lindex $found(fakeram7_256x32) 0]
  lassign $found(fakeram7_64x256) plane0 plane1 plane2
  set macros [list $vertex0 $vertex1 $queue $plane0 $plane1 $plane2]
  set label [dict create $vertex0 "vertex bank 0" $vertex1 "vertex bank 1" $queue "command queue" \
    $plane0 "plane buffer bank 0" $plane1 "plane buffer bank 1" $plane2 "plane buffer bank 2"]

  # orientation and pin faces
  set faces [dict create $vertex0 west $vertex1 east $queue east $plane0 west $plane1 west $plane2 west]
  foreach inst $macros {
    set name [dict get $label $inst]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "$name is turned to [$inst getOrient]"
    } elseif {[pin_face $inst] ne [dict get $faces $inst]} {
      fail "$name has its pins to the [pin_face $inst], not the [dict get $faces $inst]"
    } else {
      note "$name [$inst getOrient], pins [pin_face $inst], at [lmap value [box_of $inst] {format %.2f $value}]"
    }
  }

  # positions: flush with the core where the plan puts them
  set flush 0.1
  lassign [box_of $queue] left bottom right top
  if {abs($left - $core_left) > $flush || abs($bottom - $core_bottom) > $flush} {
    fail "command queue is not in the south-west corner"
  }
  lassign [box_of $vertex0] left0 bottom0 right0 top0
  lassign [box_of $vertex1] left1 bottom1 right1 top1
  if {abs($top0 - $core_top) > $flush || abs($top1 - $core_top) > $flush} {
    fail "vertex banks are not flush with the north edge"
  }
  if {abs($right0 - $left1) > $flush} {
    fail "vertex banks are not back to back"
  }
  if {$right1 > $core_left + ($core_right - $core_left) / 3} {
    fail "vertex banks reach beyond the west third"
  }
  lassign [box_of $plane0] left bottom right top
  if {abs($right - $core_right) > $flush || abs($top - $core_top) > $flush} {
    fail "plane buffer bank 0 is not in the north-east corner"
  }
  set stage_bottom_limit $bottom
  lassign [box_of $plane1] left bottom right top
  if {abs($right - $core_right) > $flush || abs($bottom - $core_bottom) > $flush} {
    fail "plane buffer bank 1 is not in the south-east corner"
  }
  set stage_top_limit $top
  set corner_left $left
  lassign [box_of $plane2] left2 bottom2 right2 top2
  if {$right2 > $corner_left || $top2 < $stage_top_limit || $bottom2 > $stage_bottom_limit} {
    fail "plane buffer bank 2 is not west of the output stage between banks 0 and 1"
  }

  # channels in front of every pin face: 10 um, 20 um where another macro is in front
  foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    set face [pin_face $inst]
    set channel [expr {$face eq "west" ? $left - $core_left : $core_right - $right}]
    set facing "core edge"
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box_of $other] other_left other_bottom other_right other_top
      if {$other_top <= $bottom || $other_bottom >= $top} {
        continue
      }
      if {$face eq "west" && $other_right <= $left} {
        set gap [expr {$left - $other_right}]
      } elseif {$face eq "east" && $other_left >= $right} {
        set gap [expr {$other_left - $right}]
      } else {
        continue
      }
      if {$gap < $channel} {
        set channel $gap
        set facing [dict get $label $other]
      }
    }
    set needed [expr {$facing eq "core edge" ? 10.0 : 20.0}]
    if {$facing eq "core edge" && $channel == 0.0} {
      fail "[dict get $label $inst] has its pins against the core edge"
    } elseif {$channel < $needed - 0.01} {
      fail [format "%s: channel of %.2f um to the %s, %.0f um needed" [dict get $label $inst] $channel $facing $needed]
    } else {
      note [format "%s: channel of %.2f um to the %s" [dict get $label $inst] $channel $facing]
    }
  }

  # keep-outs: no standard cell within the rows' 2 um halo of a macro
  set halo 1.9
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    foreach macro $macros {
      lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
      if {$right > $macro_left - $halo && $left < $macro_right + $halo
          && $top > $macro_bottom - $halo && $bottom < $macro_top + $halo} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies in the keep-out of [dict get $label $macro]"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in macro keep-outs in all"
  }

  # pins by interface edge
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      incr misplaced
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    foreach bpin $pins {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {![regexp {^M([0-9]+)$} $layer -> level] || $level > 7 || $level < 2} {
          fail "port $name has a pin on $layer"
          incr misplaced
        }
      }
    }
    set edge [expr {$x < 0.5 ? "west" : $x > $die_right - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_top - 0.5 ? "north" : "inside"}]
    switch -glob $name {
      vtx_* - cmd_* { set wanted west }
      pln_* { set wanted east }
      default { set wanted south }
    }
    if {$edge ne $wanted} {
      fail "port $name is on the $edge edge, not the $wanted"
      incr misplaced
    } elseif {$wanted eq "east" && ($y < $stage_top_limit || $y > $stage_bottom_limit)} {
      fail [format "port %s at y = %.2f um is not between plane buffer banks 0 and 1" $name $y]
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    note "every port on its interface edge"
  }

  # The port registers behind pln_ sit east of plane buffer bank 2, between
  # banks 0 and 1. In the 833 ps part they drive the pins through the
  # port's multiplexer, so up to four levels of logic are traced.
  set registers 0
  set outside 0
  set seen {}
  foreach bterm [$block getBTerms] {
    if {![string match pln_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set behind {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set inputs {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          if {[string match SDF* [[$driver getMaster] getName]]} {
            lappend behind $driver
            continue
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend inputs [$input getNet]
            }
          }
        }
      }
      set nets $inputs
    }
    if {[llength $behind] == 0} {
      fail "no port register behind [$bterm getName]"
      continue
    }
    foreach register [lsort -unique $behind] {
      if {[dict exists $seen [$register getName]]} {
        continue
      }
      dict set seen [$register getName] 1
      incr registers
      lassign [box_of $register] left bottom right top
      if {$left < $right2 || $bottom < $stage_top_limit || $top > $stage_bottom_limit} {
        incr outside
        if {$outside <= 5} {
          fail "port register [$register getName] lies outside the output stage"
        }
      }
    }
  }
  if {$outside == 0} {
    note "$registers pln_ port registers in the output stage"
  }

  check_chains $block
}

# the input and output pins of a buffer, an inverter or a latch, else nothing
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match DLL* [$master getName]]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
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

# Scan flops and port pins that a net reaches through buffers, inverters and
# latches, with the latches passed on the way
proc reached {net} {
  set flops {}
  set ports {}
  set latches {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || $depth > 8} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        continue
      }
      set pins [passes_through $inst]
      if {[llength $pins] == 2} {
        if {[string match DLL* [[$inst getMaster] getName]]} {
          lappend latches $inst
        }
        lappend nets [[lindex $pins 1] getNet] [expr {$depth + 1}]
      }
    }
  }
  return [list $flops $ports $latches]
}

proc leads_on {flop} {
  lassign [reached [[$flop findITerm QN] getNet]] flops ports
  return [expr {[llength $flops] > 0 || [llength [lsearch -all -glob $ports scan_out*]] > 0}]
}

proc check_chains {block} {
  set in_chain [dict create]
  set lengths {}
  set latches [dict create]
  set limit [llength [$block getInsts]]
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "chain $chain: no scan_in\[$chain\] port, or it drives nothing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$length <= $limit} {
      lassign [reached $net] flops ports passed
      foreach latch $passed {
        dict set latches $latch $chain
      }
      # copies made by cloning share the scan input of their register and lead nowhere
      set next [lmap flop $flops {expr {[leads_on $flop] ? $flop : [continue]}}]
      if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
        set ended 1
        break
      }
      if {[llength $next] != 1} {
        fail "chain $chain forks or stops at net [$net getName]"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $in_chain $flop]} {
        fail "chain $chain: [$flop getName] is already in chain [dict get $in_chain $flop]"
        break
      }
      foreach other $flops {
        dict set in_chain $other $chain
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$ended} {
      lappend lengths $length
    } else {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
  }

  set flops 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [regexp {^spare_g[0-9]+_dff[0-9]+$} [$inst getName]]} {
      incr spares
      if {[dict exists $in_chain $inst]} {
        fail "spare flop [$inst getName] is in chain"
      }
    } elseif {[string match SDF* [$master getName]]} {
      incr flops
      if {![dict exists $in_chain $inst]} {
        fail "scan flop [$inst getName] is in no chain"
      }
    } elseif {[$master isSequential] && ![$master isBlock]
              && ![string match ICG* [$master getName]] && ![string match DLL* [$master getName]]} {
      fail "[$inst getName] ([$master getName]) is a flop without scan"
    }
  }
  if {[llength $lengths] == 16} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    note "16 chains of $shortest to $longest flops, $flops scan flops with their copies"
    note "$spares spare flops, on no chain"
    if {$longest - $shortest > 1} {
      fail "chains are $shortest to $longest flops long, not within one"
    }
  }
  if {[dict size $latches] != 1} {
    fail "[dict size $latches] lockup latches in the chains, 1 expected"
  } else {
    note "lockup latch in chain [lindex [dict values $latches] 0]"
  }
}

if {[catch check_all message]} {
  puts "FAIL: cannot check: $message"
  exit 1
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
