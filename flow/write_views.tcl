foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# constraints for the integrator, with the mean clock arrival resolved
if {[info exists ::env(VIEW_HANDOFF_SDC)]} {
  write_sdc -no_timestamp $::env(VIEW_HANDOFF_SDC)
}

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top. The model holds the tree's
# own latency, not a source latency.
if {[info exists ::env(VIEW_LIBERTY)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name triangle_setup $::env(VIEW_LIBERTY)
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views: done"
