set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# every flop counts at the area of the scan flop that replaces it after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx$drive$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at 52% utilization, 1.6 to 1 with the long side east to west, in whole sites and rows
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / $units}]
set row_height [expr {[$site getHeight] / $units}]
set utilization 0.52
set aspect_ratio 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]

# four rows between core and die on every side
set margin [expr {4 * $row_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

utl::report [format "outline: cells with scan %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
