proc fail {message} {
  puts stderr "bump sites: FAIL: $message"
  exit 1
}

foreach name {BUMP_DEF BUMP_LEFS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(BUMP_LEFS) $::env(BUMP_DEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[catch {
  foreach lef $::env(BUMP_LEFS) {
    read_lef $lef
  }
  read_def $::env(BUMP_DEF)
} message]} {
  fail "cannot read the layout: $message"
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
set pitch 50.0

# centre lines of a supply net's straps on one layer, with their extent and direction
proc straps {net_name layer} {
  global block units
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}] 1]
      } else {
        lappend found [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
          [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] 0]
      }
    }
  }
  if {[llength $found] == 0} {
    fail "$net_name has no straps on $layer"
  }
  return $found
}

proc nearest {lines upright value along} {
  set best ""
  foreach line $lines {
    lassign $line centre low high direction
    if {$direction != $upright || $along < $low || $along > $high} {
      continue
    }
    if {$best eq "" || abs($centre - $value) < abs($best - $value)} {
      set best $centre
    }
  }
  return $best
}

# Each rail's bumps lie on a square grid of the pitch, centred on the die,
# the VSS grid shifted by half a pitch both ways. A bump sits on the
# crossing of its rail's M9 and M8 straps nearest to its grid point, where
# the via array between them lies.
proc sites {net_name shift} {
  global centre_x centre_y pitch die units
  set top [straps $net_name M9]
  set below [straps $net_name M8]
  set width [expr {[$die xMax] / $units}]
  set height [expr {[$die yMax] / $units}]
  set points {}
  for {set i -4} {$i <= 4} {incr i} {
    set x [expr {$centre_x + $shift + ($i - 0.5) * $pitch}]
    if {$x < 0 || $x > $width} {
      continue
    }
    for {set j -4} {$j <= 4} {incr j} {
      set y [expr {$centre_y + $shift + $j * $pitch}]
      if {$y < 0 || $y > $height} {
        continue
      }
      set strap_x [nearest $top 1 $x $y]
      if {$strap_x eq ""} {
        continue
      }
      set strap_y [nearest $below 0 $y $strap_x]
      if {$strap_y ne ""} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no bump site falls on a strap of $net_name"
  }
  return $points
}

puts "# [llength [sites VDD 0]] + [llength [sites VSS [expr {$pitch / 2}]]] bump sites, $pitch um apart on each rail, from $::env(BUMP_DEF)"
puts "sources.VDD = \[[join [sites VDD 0] {, }]\]"
puts "sources.VSS = \[[join [sites VSS [expr {$pitch / 2}]] {, }]\]"
