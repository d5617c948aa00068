set block [ord::get_db_block]

set units [expr {double([$block getDbUnitsPerMicron])}]

# The gated branch of the port clock gate puts the gate's clock about 150 ps
# ahead of the registers, so pln_ready has little time to reach its enable.
# Placement left the port's input buffer 37 um inside the block, where the
# port's own driver took the wire. The buffer is put at the pin and locked,
# because later legalizing would move it back.
set ready_pin [$block findBTerm pln_ready]
lassign [$ready_pin getFirstPinLocation] found pin_x pin_y
proc port_sink {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: [$port getName] drives no cell"
}
set input_buffer [port_sink $ready_pin]
set core [$block getCoreArea]
set x [expr {[$core xMax] - round(2.0 * $units) - [[$input_buffer getMaster] getWidth]}]
set locked ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
    set site_width [[$row getSite] getWidth]
    set locked [list [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}] [$box yMin] [$row getOrient]]
  }
}
if {$locked eq ""} {
  error "clock tree: no row beside pln_ready"
}
proc lock_at {inst location} {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[lrange $location 0 1]
  $inst setOrient [lindex $location 2]
  $inst setPlacementStatus LOCKED
}
lock_at $input_buffer $locked
set input_name [$input_buffer getName]
puts "clock tree: $input_name locked at pln_ready"

# In the shift mode both clocks come in phase from the tester, and the ring
# node's flops then take data from core flops through the lockup latch and
# the synchronizers. The ring tree, a tenth of the size, was 258 ps shorter
# at SS and broke hold on those paths (run signoff-2), so a chain of
# buffers at its root brings it to the core tree's mean latency.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no clock arrival at the registers of $clock"
  }
  return [expr {$total / $count}]
}
set_propagated_clock [all_clocks]

# Every memory pin needs 50 ps of hold, and the data come from flip-flops
# on other leaves, so a memory clocked at the registers' mean took about
# two hold cells a pin (runs/scan_hold.rst). Each memory's clock gate is
# moved one level up the tree, onto the input net of the buffer that
# drives it, which clocks the memory about one buffer earlier. Memory
# reads gain that time and writes lose it.
set memory_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  set net [[$inst findITerm clk] getNet]
  while {$gate eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
    } elseif {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    error "clock tree: memory [$inst getName] is not driven by its clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set buffer ""
  foreach iterm [[$gate_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock tree: the clock gate of memory [$inst getName] is not driven by a clock buffer"
  }
  set parent [[$buffer findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $parent
  incr memory_gates
}
if {$memory_gates != 6} {
  error "clock tree: $memory_gates memory clock gates moved, 6 expected"
}
puts "clock tree: the clock gates of $memory_gates memories moved one level up the tree"

estimate_parasitics -placement
set core_latency [mean_latency clk]
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
lassign [$ring_port getFirstPinLocation] found ring_x ring_y
set ring_x [expr {min(max($ring_x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
set ring_y [expr {min(max($ring_y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stages 0
while {[set ring_latency [mean_latency ring_clk]] < $core_latency - 10.0} {
  if {$stages >= 24} {
    error "clock tree: ring_clk still [expr {$core_latency - $ring_latency}] ps short after $stages buffers"
  }
  set stage [odb::dbInst_create $block $delay_master "clkbuf_ring_delay_$stages"]
  set stage_net [odb::dbNet_create $block "clknet_ring_delay_$stages"]
  $stage_net setSigType CLOCK
  foreach iterm [$ring_net getITerms] {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $ring_net
  [$stage findITerm Y] connect $stage_net
  $stage setLocation $ring_x [expr {$ring_y + $stages * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $stage setPlacementStatus PLACED
  estimate_parasitics -placement
  incr stages
}
puts [format "clock tree: ring_clk delayed by %d buffers, mean latency %.1f ps against %.1f ps of clk" \
  $stages $ring_latency $core_latency]

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
if {$::env(RESTATE_OUTPUT_BUDGETS)} {
  source [file join [file dirname [info script]] port_budgets.tcl]
  puts "clock tree: [restate_output_budgets $::env(CORNERS)] output budgets restated"
}

# The case analysis on scan_en is lifted so that the flow also repairs hold
# on the scan paths, which the shift mode times at every corner. The func
# bound on crossings would then take scan_en to the ring flops as a crossing
# from clk, which exists in no mode, so its setup is left to the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]

# scan chains ordered by clock leaf, then hold repaired with delay cells
source [file join [file dirname [info script]] scan_order.tcl]

estimate_parasitics -placement
repair_timing_helper

# The ring input flops are clocked about 20 ps after the mean arrival that
# the ring ports' budget counts from, at FF, and after routing ring_in kept
# only 1.0 ps of hold (run signoff-5). Each ring_in bit gets one more
# buffer at its port, which costs nothing against its 2 ns budget.
set ring_inputs 0
foreach port [get_ports ring_in*] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ring_in_hold
  incr ring_inputs
}
if {$ring_inputs != 16} {
  error "clock tree: $ring_inputs ring_in ports found, 16 expected"
}

# The scan inputs kept 2.3 ps of hold at FF after routing, at scan_in[9]
# (run signoff-8), against the flow's hold margin of 10 ps. Each
# gets one more buffer at its port as well, well inside its budget.
set scan_inputs 0
foreach port [get_ports scan_in*] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_hold
  incr scan_inputs
}
if {$scan_inputs != 16} {
  error "clock tree: $scan_inputs scan_in ports found, 16 expected"
}

# The counter snapshot takes its bits from clk flops, and since the clock
# gating left only a NOR2 before each D, a BUFx2 there kept 6.4 ps of
# shift-mode hold at FF (release 1.1). Each bit gets a delay cell before its
# D instead, so that the crossing repair below has little to do on these
# 96 paths. From release 1.2.1 the busy bit of STATUS is captured with them.
set snapshot_bits 0
set busy_bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_ring_node.snapshot*} $name] && [[$inst getMaster] isSequential]} {
    insert_buffer -load_pins [get_pins "$name/D"] -buffer_cell HB3xp67_ASAP7_75t_R -buffer_name snapshot_hold
    if {[string match {u_ring_node.snapshot_busy*} $name]} {
      incr busy_bits
    } else {
      incr snapshot_bits
    }
  }
}
if {$snapshot_bits != 96 || $busy_bits > 1} {
  error "clock tree: $snapshot_bits counter and $busy_bits busy snapshot flops found, 96 and at most 1 expected"
}

# The crossings between clk and ring_clk are timed for hold only in the
# shift mode, where both clocks come from the tester in phase, and the
# flow's own constraints make that hold a false path. They are repaired
# here against the shift constraints, alone, to 25 ps, which leaves 10 ps
# for the estimate against the 15 ps that sign-off must read. read_sdc adds
# to the constraints in place, so the func false paths between the clocks
# are lifted by hand.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CONSTRAINTS_SDC)
foreach {from to} {clk ring_clk ring_clk clk} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + 25}] -from [get_clocks $from] -to [get_clocks $to]
}
foreach clock {clk ring_clk} {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}

# The placement estimate puts the core tree about 21 ps later than
# extraction does and the ring tree about 5 ps later, which hides a
# shortfall from clk to ring_clk. With clock wires at M7 the crossings
# read within 6 ps of the extracted figure (release 1.1, FF).
set_wire_rc -clock -layer M7
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $::env(DONT_USE_CELLS)
set crossing_slack [worst_slack -min]
if {$crossing_slack < 0} {
  error [format "clock tree: shift-mode crossings %.1f ps short of 25 ps of hold" [expr {-$crossing_slack}]]
}
puts [format "clock tree: shift-mode crossings at %.1f ps of hold" [expr {25 + $crossing_slack}]]
source $::env(LAYER_PARASITICS_FILE)

# back to the flow's constraints
foreach {from to} {clk ring_clk ring_clk clk} {
  unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
}
foreach clock {clk ring_clk} {
  unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
unset ::env(SIGNOFF_MODE)
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
estimate_parasitics -placement
if {$::env(RESTATE_OUTPUT_BUDGETS)} {
  puts "clock tree: [restate_output_budgets $::env(CORNERS)] output budgets restated"
}

# The repair moves cells off sagging rails, the locked buffer among them.
# Its hold repair can put a buffer between the pin and the locked one, which
# is then left to the detailed placement.
set input_buffer [$block findInst $input_name]
if {$input_buffer eq "NULL"} {
  set input_buffer [port_sink $ready_pin]
}
lock_at $input_buffer $locked
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
