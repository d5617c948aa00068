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

# every cell and macro on the supply grid
check_power_grid -net VDD
check_power_grid -net VSS

# a trial global route, for the congestion of the placement
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
puts "place report: done"
