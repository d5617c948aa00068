source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_design_area
puts "instances [sta::network_leaf_instance_count]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1

# clock gates: the worst enable path, where it starts, and how far the gate
# stands from the registers it clocks. The tree later clocks each gate ahead
# of its registers, which this ideal-clock slack does not yet show.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set gate_name [get_full_name $gate]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  set far 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
    set far [expr {max($far, (abs($load_x - $gate_x) + abs($load_y - $gate_y)) / double($units))}]
  }
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $gate_name/ENA]] 0]
  if {$path eq ""} {
    puts [format "clock gate %s: %d loads, farthest %.1f um, enable untimed" $gate_name [llength $loads] $far]
    continue
  }
  puts [format "clock gate %s: %d loads, farthest %.1f um, enable slack %.1f ps from %s" \
    $gate_name [llength $loads] $far [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# every cell and macro on the supply grid
check_power_grid -net VDD
check_power_grid -net VSS

# a trial global route, for the congestion of the placement
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
puts "place report: done"
