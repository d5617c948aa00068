# The reference register of the port budgets was chosen on the clock tree's
# placement estimate. It is chosen again on the extracted layout, as sign-off
# chooses it, and scan_en stays free as the clock tree stage left it.
if {$::env(RESTATE_OUTPUT_BUDGETS)} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  unset_case_analysis [get_ports scan_en]
}

# The stock report reads the parasitics once for both corners, which leaves
# the fast corner's hold a few ps off sign-off. Each corner reads them again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
if {$::env(RESTATE_OUTPUT_BUDGETS)} {
  source [file join [file dirname [info script]] port_budgets.tcl]
  puts "final timing: [restate_output_budgets $::env(CORNERS)] output budgets restated"
}
foreach corner $::env(CORNERS) {
  puts "final timing: $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "final timing: $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
