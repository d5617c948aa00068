# The stock report reads the parasitics once for both corners, which leaves
# the fast corner's hold a few ps off sign-off. Each corner reads them again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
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
