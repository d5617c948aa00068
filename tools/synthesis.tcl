lassign $argv out_dir top sdc parameter
set sources [lrange $argv 4 end]
set_thread_count 4
file mkdir $out_dir

# libraries: the first sets the units, the memories come last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# cells without a scan twin, latches, flops outside LVT, and the platform's barred sizes
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# registers keep their names and polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$parameter eq "-"} {
    read_rtl -top $top $sources
} else {
    read_rtl -top $top -parameter $parameter $sources
}
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean clock arrival at the registers, so the tree's depth takes nothing from them
# SYNTH_ESTIMATE_FIGURES adds figures, such as the constraints' derate, which the estimate leaves out
set figures {latency 0}
if {[info exists ::env(SYNTH_ESTIMATE_FIGURES)]} {
    set figures [concat $figures $::env(SYNTH_ESTIMATE_FIGURES)]
}
set_layout_estimate -figures $figures

# instantiated clock gates stay, also one whose enable turns out constant
set gate_outputs [get_pins -hierarchical -quiet */GCLK]
if {[llength $gate_outputs]} {
    set_dont_touch [get_cells -of_objects $gate_outputs]
}

# the revision register's tie cells stay, the unused kind of each bit too
set revision_ties [get_cells -hierarchical -quiet {*u_revision*u_high *u_revision*u_low}]
if {[llength $revision_ties] != 32} {
    error "synthesis: [llength $revision_ties] revision tie cells found, 32 expected"
}
set_dont_touch $revision_ties

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
