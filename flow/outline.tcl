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

# The outline is fixed, since the integrator places it: die 218.214 x 137.160 um,
# core 216.054 x 135.000 um with four rows on every side. It was derived once
# from the frozen netlist at 52% starting utilization and 1.6 to 1.
set ::env(CORE_AREA) "1.080 1.080 217.134 136.080"
set ::env(DIE_AREA) "0 0 218.214 137.160"

set core_width 216.054
set core_height 135.000
utl::report [format "outline: cells with scan %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
