read_db $::env(ECO_DATABASE)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

proc fail {message} {
  puts "eco: error: $message"
  exit 1
}

# The database keeps instance and net names with escaped brackets and pin
# names with plain ones, so a name is looked up in both spellings.
proc name_forms {name} {
  set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  return [lsort -unique [list $name $plain [string map {"\[" "\\\[" "\]" "\\\]"} $plain]]]
}

proc find_net {name} {
  foreach form [name_forms $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_pin {text} {
  set slash [string last / $text]
  set inst_name [string range $text 0 [expr {$slash - 1}]]
  set pin_name [string range $text [expr {$slash + 1}] end]
  if {$slash < 1 || $pin_name eq ""} {
    fail "$::change_line: '$text' is not INSTANCE/PIN"
  }
  foreach form [name_forms $inst_name] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    fail "$::change_line: no instance $inst_name"
  }
  foreach form [name_forms $pin_name] {
    set iterm [$inst findITerm $form]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  fail "$::change_line: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
}

# Spare and tie cells may be dont_touch, which also bars their pins and nets
# from being rewired. The flags are lifted for the edit alone.
proc rewire {iterm net action} {
  set inst [$iterm getInst]
  set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$action eq "connect"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
  $inst setDoNotTouch [lindex $flags 0]
  $net setDoNotTouch [lindex $flags 1]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

set placement_before [placement]

# routing layers of the flow
set bottom_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# changes
global_route -start_incremental

set touched {}
set open_inputs {}
set base_nets {}
set changes [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $changes line] >= 0} {
  incr line_number
  set change_line "[file tail [file dirname $::env(ECO_CHANGES)]]/[file tail $::env(ECO_CHANGES)]:$line_number"
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  lassign $words action pin net_name
  if {$action eq "disconnect" && [llength $words] == 2} {
    set iterm [find_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$change_line: [pin_name $iterm] is not connected"
    }
    if {[$net isSpecial]} {
      fail "$change_line: [pin_name $iterm] is on the supply net [$net getName]"
    }
    if {![dict exists $base_nets [pin_name $iterm]]} {
      dict set base_nets [pin_name $iterm] $net
    }
    dict set touched [$net getName] $net
    rewire $iterm $net disconnect
    dict set open_inputs [pin_name $iterm] $iterm
    puts "eco: disconnect [pin_name $iterm] from [$net getName]"
  } elseif {$action eq "connect" && [llength $words] == 3} {
    set iterm [find_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      fail "$change_line: [pin_name $iterm] is connected to [[$iterm getNet] getName]"
    }
    if {![dict exists $base_nets [pin_name $iterm]]} {
      dict set base_nets [pin_name $iterm] "NULL"
    }
    # @INSTANCE/PIN names the net of that pin in the released layout
    if {[string index $net_name 0] eq "@"} {
      set source [find_pin [string range $net_name 1 end]]
      if {[dict exists $base_nets [pin_name $source]]} {
        set net [dict get $base_nets [pin_name $source]]
      } else {
        set net [$source getNet]
      }
      if {$net eq "NULL"} {
        fail "$change_line: [pin_name $source] has no net"
      }
    } elseif {[string match new:* $net_name]} {
      set net_name [string range $net_name 4 end]
      if {$net_name eq "" || [find_net $net_name] ne "NULL"} {
        fail "$change_line: the new net '$net_name' has no name or exists already"
      }
      set net [odb::dbNet_create $block $net_name]
    } else {
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        fail "$change_line: no net $net_name"
      }
    }
    if {[$net isSpecial]} {
      fail "$change_line: [$net getName] is a supply net"
    }
    dict set touched [$net getName] $net
    rewire $iterm $net connect
    dict unset open_inputs [pin_name $iterm]
    puts "eco: connect [pin_name $iterm] to [$net getName]"
  } else {
    fail "$change_line: cannot read '$line'"
  }
}
close $changes
if {[dict size $touched] == 0} {
  fail "$::env(ECO_CHANGES) holds no change"
}

dict for {name iterm} $open_inputs {
  if {[$iterm getIoType] ne "OUTPUT"} {
    fail "$name is left open"
  }
}

# each touched net keeps one driver for its loads, and loses its wiring
set touched_count [dict size $touched]
set touched_nets [open $reports/touched_nets.txt w]
dict for {name net} $touched {
  puts $touched_nets $name
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers [pin_name $iterm]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] == 0 && $loads > 0} {
    fail "net $name is left with loads and no driver"
  }
  if {[llength $drivers] > 1} {
    fail "net $name has several drivers: [join $drivers {, }]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $drivers] + $loads == 0} {
    puts "eco: net $name is left without pins and removed"
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
close $touched_nets

global_route -end_incremental

# The router moves wires of other nets to make room, even fixed ones. Every
# other net is therefore held as special wiring with exactly its own shapes,
# and its wiring is attached to it again after the route.
set held {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held with $held_shapes shapes"

# route
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

foreach {net wire} $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
}

# checks
if {[file size $reports/eco_route_drc.rpt] > 0} {
  fail "the router left violations, see $reports/eco_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  fail "nets are left without wiring"
}
if {[placement] ne $placement_before} {
  fail "instances were added, removed, moved or resized"
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr rerouted
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > [$top_layer getRoutingLevel] || (![$shape isVia] && $level < [$bottom_layer getRoutingLevel])} {
      fail "net $name has wiring outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
    }
  }
}

drt::check_drc -output_file $reports/eco_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
if {$violations > 0} {
  fail "$violations design rule violations, see $reports/eco_drc.rpt"
}
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, see $reports/eco_antennas.rpt"
}

# The flow's final report takes this database on, as it would the filled one,
# and writes the DEF, netlist and parasitics from it.
write_db $results/6_1_fill.odb

puts "eco: $touched_count nets touched, $rerouted rerouted, $violations violations"
puts "eco: done"
