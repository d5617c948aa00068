source [file join [file dirname [info script]] scan_chain.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# position along a Hilbert curve over the die, so that flops that are near
# on the curve are near on the die
proc curve_position {inst} {
  set die [[ord::get_db_block] getDieArea]
  set span [expr {double(max([$die dx], [$die dy]))}]
  set box [$inst getBBox]
  set size 1024
  set x [expr {int([$box xCenter] * ($size - 1) / $span)}]
  set y [expr {int([$box yCenter] * ($size - 1) / $span)}]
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
    lappend keyed [list [curve_position $inst] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# spare flops stay off the chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

# ring domain: the flops that ring_clk reaches through buffers and gates
set ring_domain [dict create]
set nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set through [passes_through $inst]
    if {[string match SDFH* $master_name]} {
      dict set ring_domain $inst 1
    } elseif {[string match ICG* $master_name]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[llength $through] == 2} {
      lappend nets [[lindex $through 1] getNet]
    }
  }
}
set core_flops {}
set ring_flops {}
foreach inst $scan_flops {
  if {[dict exists $ring_domain $inst]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Sixteen chains within one flop of each other. The ring domain ends the last
# chain behind a lockup latch, so the chains are cut from the core flops
# along the curve and the last one is shortened by the ring flops.
set chains 16
set ring_order [along_curve $ring_flops]
set cut [cut_chains [along_curve $core_flops] [llength $ring_order] $chains $ring_domain]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members($chain) [lindex $cut $chain]
}

# The last chain ends on the ring flop nearest the end of the curve that
# drives ring_out, so that the one crossing from ring_clk to scan_out[15]
# keeps its name from one placement to the next.
set last_out -1
for {set index [expr {[llength $ring_order] - 1}]} {$index >= 0} {incr index -1} {
  if {[string match {u_ring_node.ring_out*} [string map {\\ ""} [[lindex $ring_order $index] getName]]]} {
    set last_out $index
    break
  }
}
if {$last_out < 0} {
  error "scan: no ring_out flop to end the last chain"
}
set ring_order [concat [lreplace $ring_order $last_out $last_out] [list [lindex $ring_order $last_out]]]

proc stitch {previous flop} {
  [$flop findITerm SI] connect [net_of [$previous findITerm QN]]
}

# lockup latch: open while clk is low, so the ring flop after it takes the
# core flop's value of the previous edge when both clocks shift in phase
set tail [lindex $members([expr {$chains - 1}]) end]
regexp {(_ASAP7_75t_[A-Z]+)$} [[$tail getMaster] getName] -> suffix
set lockup [odb::dbInst_create $block [$db findMaster DLLx1$suffix] scan_lockup]
[$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
[$lockup findITerm D] connect [net_of [$tail findITerm QN]]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net
[[lindex $ring_order 0] findITerm SI] connect $lockup_net
place_at $lockup [centre_of [list $tail [lindex $ring_order 0]]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $members($chain)
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  [[lindex $flops 0] findITerm SI] connect $in_net
  for {set index 1} {$index < [llength $flops]} {incr index} {
    stitch [lindex $flops [expr {$index - 1}]] [lindex $flops $index]
  }
  if {$chain == $chains - 1} {
    for {set index 1} {$index < [llength $ring_order]} {incr index} {
      stitch [lindex $ring_order [expr {$index - 1}]] [lindex $ring_order $index]
    }
    set flops [concat $flops $ring_order]
  }

  # scan_out was tied low until now: drop the tie logic behind it. The last
  # flop may also drive logic, so the port gets a buffer of its own.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set out_buffer [odb::dbInst_create $block [$db findMaster BUFx2$suffix] "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect [net_of [[lindex $flops end] findITerm QN]]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$out_buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  place_at $out_buffer [list [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set through [passes_through $driver]
      if {[llength $through] == 2} {
        set next [[lindex $through 0] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  puts "scan: chain $chain of [llength $flops] flops"
}
puts "scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# scan_en tree: clusters of at most 16 loads along the curve, one buffer each,
# level by level until the port drives 16 or fewer. A tree that placement has
# already built is kept.
set scan_enable [[$block findBTerm scan_en] getNet]
while 1 {
  set sinks [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1 || [llength [passes_through [[lindex $sinks 0] getInst]]] != 2} {
    break
  }
  set scan_enable [[lindex [passes_through [[lindex $sinks 0] getInst]] 1] getNet]
}
set loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set buffer_master [$db findMaster BUFx4$suffix]
set level 0
while {[llength $loads] > 16} {
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [curve_position [$iterm getInst]] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set next_loads {}
  for {set start 0} {$start < [llength $keyed]} {incr start 16} {
    set cluster {}
    set insts {}
    foreach entry [lrange $keyed $start [expr {$start + 15}]] {
      lappend cluster [lindex $entry 1]
      lappend insts [[lindex $entry 1] getInst]
    }
    set name "scan_en_buffer_${level}_[expr {$start / 16}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    place_at $buffer [centre_of $insts]
    lappend next_loads [$buffer findITerm A]
  }
  set loads $next_loads
  incr level
}

# depth and largest fanout of the scan_en tree, to the scan enable pins
set depth 0
set widest 0
set enables 0
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set through [passes_through [$iterm getInst]]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      } elseif {[llength $through] == 2} {
        lappend next_nets [[lindex $through 1] getNet]
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next_nets
  incr depth
}
puts "scan: scan_en reaches $enables enable pins through $depth levels, at most $widest loads a net ($level levels built here)"
