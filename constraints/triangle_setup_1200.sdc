# written by scripts/period_sdc.py from constraints/triangle_setup.sdc: core clock 833 ps in place of 943 ps
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "triangle_setup.sdc: unknown mode '$mode' (func or shift)"
}

# clocks
if {$mode eq "func"} {
    set core_period 833
    set ring_period 4000
} else {
    set core_period 10000
    set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have one timing view for every corner, so their delays take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test mode
if {$mode eq "func"} {
    # scan_en is held low in functional operation, and the shift mode times it
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
if {$mode eq "func"} {
    set vertex_budget 425
    set command_budget 377
    set plane_budget 613
    set ring_budget 2000
} else {
    set vertex_budget [expr {ceil(0.3 * $core_period)}]
    set command_budget $vertex_budget
    set plane_budget $vertex_budget
    set ring_budget [expr {ceil(0.3 * $ring_period)}]
}
set scan_budget [expr {ceil(0.3 * $core_period)}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west: vertices
set vertex_inputs [get_ports {vtx_valid vtx_slot* vtx_data*}]
set_input_delay {*}$core -max $vertex_budget $vertex_inputs
set_input_delay {*}$core -min 0 $vertex_inputs
set_output_delay {*}$core -max $vertex_budget [get_ports vtx_ready]
set_output_delay {*}$core -min 0 [get_ports vtx_ready]

# west: commands
set command_inputs [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -max $command_budget $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max $command_budget [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# east: planes
set plane_outputs [get_ports {pln_valid pln_data* pln_external}]
set_input_delay {*}$core -max $plane_budget [get_ports pln_ready]
set_input_delay {*}$core -min 0 [get_ports pln_ready]
set_output_delay {*}$core -max $plane_budget $plane_outputs
set_output_delay {*}$core -min 0 $plane_outputs

# south: scan
# scan_en keeps its delay in func too, so that a flow may lift the case analysis and repair shift paths
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# chain 15 ends on ring_clk flip-flops behind its lockup latch, so its output is timed against the ring clock
set ring_scan_budget [expr {ceil(0.3 * $ring_period)}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# south: ring
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers, so only the wire to the first stage is bounded
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizers absorb any arrival, so the reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
if {$mode eq "func"} {
    # the clocks are asynchronous in func, and every bit that crosses enters a two-flop synchronizer or is held stable by the handshake, so a bound of one core period is enough
    set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # the same bound covers the configuration words and the handshake from the ring side
    set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # asynchronous clocks have no hold relation, and the synchronizers absorb any arrival
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # the same holds for paths from the ring side
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
