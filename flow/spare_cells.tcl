namespace eval spare_cells {
  variable core_box
  variable edge_margin
  variable blocked
  variable sites
  variable reach
  variable lattice_x
  variable lattice_y
  variable free
  variable taken
  variable rows
  variable site_width

  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
    [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]]

  # one group: kind, master, count
  set group_cells {
    dff  SDFHx1_ASAP7_75t_R  2
    gate ICGx1_ASAP7_75t_R   1
    nand NAND2x1_ASAP7_75t_R 2
    nor  NOR2x1_ASAP7_75t_R  2
    inv  INVx1_ASAP7_75t_R   2
    aoi  AOI21x1_ASAP7_75t_R 1
    oai  OAI21x1_ASAP7_75t_R 1
    xor  XOR2x1_ASAP7_75t_R  1
    mux  AO22x1_ASAP7_75t_R  1
    buf  BUFx2_ASAP7_75t_R   2
    high TIEHIx1_ASAP7_75t_R 1
    low  TIELOx1_ASAP7_75t_R 1
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  # Group sites lie on a triangular lattice whose farthest point is the
  # reach from a site. Sites are kept off the macros and off the pin channel
  # in front of each memory's pin face, where the access wires and the
  # memories' hold buffers already crowd the routing. A site on blocked
  # ground moves to a free point nearby, and free points of the core still
  # out of reach get further sites. Of nine placings of the lattice the one
  # with the fewest sites is taken. A cell can lie 2.5 um further from its
  # group's edge than the reach, for the group's own size and the
  # legalizer's moves, and still be within 20 um.
  set macro_halo 3.0
  set channel_depth 12.0
  set edge_margin 3.0
  set reach 17.0
  set lattice_x [expr {sqrt(3.0) * $reach}]
  set lattice_y [expr {1.5 * $reach}]

  set blocked {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] x0 y0 x1 y1
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]

    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter] / $units}]
      incr pins
    }
    if {$pins == 0} {
      error "spares: memory [$inst getName] has no connected pin"
    }
    if {$pin_x / $pins < ($x0 + $x1) / 2.0} {
      lappend blocked [list [expr {$x0 - $channel_depth}] $y0 $x0 $y1]
    } else {
      lappend blocked [list $x1 $y0 [expr {$x1 + $channel_depth}] $y1]
    }
  }

  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }

  proc allowed {x y} {
    variable core_box
    variable edge_margin
    variable blocked
    lassign $core_box x0 y0 x1 y1
    if {$x < $x0 + $edge_margin || $x > $x1 - $edge_margin || $y < $y0 + $edge_margin || $y > $y1 - $edge_margin} {
      return 0
    }
    return [expr {![inside $x $y $blocked]}]
  }

  proc nearest_allowed {x y limit} {
    if {[allowed $x $y]} {
      return [list $x $y]
    }
    for {set radius 1} {$radius <= $limit} {incr radius} {
      set best {}
      set best_distance 1e9
      for {set d -$radius} {$d <= $radius} {incr d} {
        foreach {px py} [list [expr {$x + $d}] [expr {$y - $radius}] [expr {$x + $d}] [expr {$y + $radius}] \
                             [expr {$x - $radius}] [expr {$y + $d}] [expr {$x + $radius}] [expr {$y + $d}]] {
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$distance < $best_distance && [allowed $px $py]} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        return $best
      }
    }
    return {}
  }

  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set free {}
  for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
      if {![inside $x $y $macro_boxes]} {
        lappend free [list $x $y]
      }
    }
  }

  proc out_of_reach {points sites} {
    variable reach
    set left {}
    foreach point $points {
      lassign $point x y
      set reached 0
      foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend left $point
      }
    }
    return $left
  }

  proc lattice_sites {x_start y_start} {
    variable core_box
    variable lattice_x
    variable lattice_y
    variable reach
    variable free
    lassign $core_box x0 y0 x1 y1
    set sites {}
    set row 0
    for {set y $y_start} {$y < $y1 + $lattice_y / 2} {set y [expr {$y + $lattice_y}]} {
      set offset [expr {($row % 2) * $lattice_x / 2.0}]
      for {set x [expr {$x_start + $offset}]} {$x < $x1 + $lattice_x / 2} {set x [expr {$x + $lattice_x}]} {
        set site [nearest_allowed [expr {round($x)}] [expr {round($y)}] 6]
        if {$site ne ""} {
          lappend sites $site
        }
      }
      incr row
    }

    # further sites, each the allowed point near the first free point out
    # of reach that reaches most of those around it
    set uncovered [out_of_reach $free $sites]
    while {[llength $uncovered] > 0} {
      lassign [lindex $uncovered 0] ux uy
      set near {}
      foreach point $uncovered {
        if {hypot([lindex $point 0] - $ux, [lindex $point 1] - $uy) <= 2 * $reach} {
          lappend near $point
        }
      }
      set best {}
      set best_count 0
      for {set cx [expr {$ux - $reach}]} {$cx <= $ux + $reach} {set cx [expr {$cx + 2.0}]} {
        for {set cy [expr {$uy - $reach}]} {$cy <= $uy + $reach} {set cy [expr {$cy + 2.0}]} {
          if {hypot($cx - $ux, $cy - $uy) > $reach || ![allowed $cx $cy]} {
            continue
          }
          set count [expr {[llength $near] - [llength [out_of_reach $near [list [list $cx $cy]]]]}]
          if {$count > $best_count} {
            set best [list $cx $cy]
            set best_count $count
          }
        }
      }
      if {$best eq ""} {
        error "spares: no allowed site within reach of ($ux, $uy)"
      }
      lappend sites $best
      set uncovered [out_of_reach $uncovered [list $best]]
    }
    return $sites
  }

  set sites {}
  foreach dx {0.0 0.33 0.67} {
    foreach dy {0.0 0.33 0.67} {
      set trial [lattice_sites [expr {$core_x0 + $dx * $lattice_x}] [expr {$core_y0 + $dy * $lattice_y}]]
      puts [format "spares: lattice at %.2f, %.2f of a pitch gives %d sites" $dx $dy [llength $trial]]
      if {$sites eq "" || [llength $trial] < [llength $sites]} {
        set sites $trial
      }
    }
  }
  set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]
  foreach site $sites {
    puts [format "spares: site %.1f %.1f" {*}$site]
  }

  # Cells of a group sit in two rows around the site, tied off to a low tie
  # cell of their own, with outputs open. They are placed legally and fixed
  # before global placement, so that no later step moves them out of their
  # area, which the output stage's registers had filled.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  proc free_at {y x width} {
    variable taken
    if {![dict exists $taken $y]} {
      return 1
    }
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
    return 1
  }

  # a free place in the rows at height y, at or near x, or nothing
  proc place_in_rows {y x width} {
    variable rows
    variable site_width
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
        foreach row $rows {
          lassign $row row_y x0 x1
          if {$row_y == $y && $candidate >= $x0 && $candidate + $width <= $x1 && [free_at $y $candidate $width]} {
            return [list $candidate [lindex $row 3]]
          }
        }
      }
    }
    return {}
  }
  set heights [lsort -integer -unique [lmap row $rows {lindex $row 0}]]

  set group 0
  set spare_area 0.0
  set spare_count 0
  foreach site $sites {
    set prefix [format "spare_g%02d" $group]
    set members {}
    foreach {kind master_name count} $group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend members [odb::dbInst_create $block $master "${prefix}_$kind$index"]
      }
    }

    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_off"]
    set tie_net [odb::dbNet_create $block "${prefix}_tied"]
    [$tie findITerm L] connect $tie_net
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1
    lappend members $tie

    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    lassign $site sx sy
    set line_heights {}
    foreach height $heights {
      if {$height <= $sy * $units && $height + $row_height > $sy * $units} {
        set line_heights [lrange $heights [lsearch $heights $height] [expr {[lsearch $heights $height] + 1}]]
      }
    }
    if {[llength $line_heights] != 2} {
      error "spares: no pair of rows at site ($sx, $sy)"
    }
    set left [expr {round(($sx * $units - $width / 4) / $site_width) * $site_width}]
    set x $left
    set line 0
    foreach inst $members {
      set cell_width [[$inst getMaster] getWidth]
      if {$line == 0 && $x + $cell_width > $left + $width / 2 + 4 * $site_width} {
        set line 1
        set x $left
      }
      set y [lindex $line_heights $line]
      set placed [place_in_rows $y $x $cell_width]
      if {$placed eq ""} {
        error "spares: no room for [$inst getName] near ($sx, $sy)"
      }
      $inst setOrient [lindex $placed 1]
      $inst setLocation [lindex $placed 0] $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      dict lappend taken $y [list [lindex $placed 0] [expr {[lindex $placed 0] + $cell_width}]]
      set x [expr {[lindex $placed 0] + $cell_width}]
      set spare_area [expr {$spare_area + $cell_width * [[$inst getMaster] getHeight] / ($units * $units)}]
      incr spare_count
    }
    incr group
  }
  global_connect

  puts [format "spares: %d groups, %d cells, %.1f um2" $group $spare_count $spare_area]
}
