if {![info exists ::env(ROUTE_ECO)] || $::env(ROUTE_ECO) ne "1"} {
  return
}
set start [clock seconds]

# A routed database outside the flow, such as a copy of a trial, is loaded
# as the detailed route step loads its own, and written back at the end.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route.odb 5_1_grt.sdc
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read as after the tree, on the extracted wires, and the
# output budgets are restated as in the clock tree stage. The case analysis
# on scan_en is lifted for hold on the scan paths, as in that stage.
source [file join [file dirname [info script]] port_budgets.tcl]
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
  if {$::env(RESTATE_OUTPUT_BUDGETS)} {
    puts "route eco: [restate_output_budgets $::env(CORNERS)] output budgets restated"
  }
}

# parasitics of the routed wires at each corner
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  set spef $::env(OBJECTS_DIR)/route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "route eco: %s, %s: setup %.1f, hold %.1f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells of another threshold voltage have the same outline, pins and
# obstructions, so a swap between them needs neither placement nor routing.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

extract_corners
read_constraints
report_corners before

# cells and connections before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# setup repair, with the logic kept in its form
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# The router's hold repair also pads ends that meet the margin, which took
# 312 buffers into the plane port and cost the outputs 10 ps (run
# route-eco). The margin is added to the constraints' hold uncertainty of
# 8 ps instead, and the repair aims just under zero, so that it works only
# on the ends that miss the margin.
set_clock_uncertainty -hold [expr {8 + $::env(ROUTE_ECO_HOLD_MARGIN)}] [all_clocks]

# The hold buffers must leave the setup margin standing. pln_ready has a few
# ps of setup room at SS, and a repair that kept its setup at zero took it to
# -0.3 ps at sign-off.
repair_timing -hold -hold_margin -0.01 -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -verbose
read_constraints

# new cells and cells of another size or place
set added 0
set resized 0
set reshaped 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed $name $inst
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[$inst getMaster] ne $master} {
    incr resized
    if {[footprint [$inst getMaster]] ne [footprint $master]} {
      incr reshaped
      dict set changed $name $inst
    }
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    dict set changed $name $inst
  }
}

# Only those cells are legalized: every other cell is locked for the
# placer and freed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set touched_list [open $::env(REPORTS_DIR)/route_eco_nets.txt w]
dict for {name net} $touched {
  puts $touched_list $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $touched_list
global_route -end_incremental

# route
set drc_report $::env(REPORTS_DIR)/route_eco_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed -verbose]} {
  error "route eco: nets are left without wiring"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "route eco: the router left $violations violations, see $drc_report"
}

extract_corners
read_constraints
report_corners after
puts [format "route eco: %d cells added, %d resized (%d to another outline), %d moved, %d nets rerouted, %d s" \
  $added $resized $reshaped $moved [dict size $touched] [expr {[clock seconds] - $start}]]

if {$standalone} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
