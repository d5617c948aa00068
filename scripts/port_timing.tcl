# Port paths of a routed layout as the flow's session times them: both
# corners in one session, the flow's written constraints, and with
# PORT_CONSTRAINTS the committed ones read again on the extracted layout.
proc fail {message} {
  puts "port timing: FAIL: $message"
  exit 1
}

foreach name {PORT_LAYOUT PORT_SDC PORT_SPEF PORT_CORNERS PORT_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set restate [expr {[info exists ::env(PORT_RESTATE)] && $::env(PORT_RESTATE)}]

if {[catch {
  define_corners {*}$::env(PORT_CORNERS)
  foreach corner $::env(PORT_CORNERS) {
    foreach library $::env(PORT_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  if {[file extension $::env(PORT_LAYOUT)] eq ".odb"} {
    read_db $::env(PORT_LAYOUT)
  } else {
    foreach lef $::env(PORT_LEFS) {
      read_lef $lef
    }
    read_def $::env(PORT_LAYOUT)
  }
  read_sdc $::env(PORT_SDC)
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  set_propagated_clock [all_clocks]
  foreach corner $::env(PORT_CORNERS) {
    read_spef -corner $corner $::env(PORT_SPEF)
  }
  if {[info exists ::env(PORT_CONSTRAINTS)] && $::env(PORT_CONSTRAINTS) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(PORT_CONSTRAINTS)
  }
  source [file join [file dirname [info script]] .. flow port_budgets.tcl]
  if {$restate} {
    puts "port timing: [restate_output_budgets $::env(PORT_CORNERS)] output budgets restated"
  }
} message]} {
  fail "cannot load the layout: $message"
}

# the clock arrival at a register, late for setup and early for hold
proc clock_arrival {pin corner check} {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $clock_pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $clock_pin]"
  }
  return [expr {$check eq "max" ? $late : $early}]
}

# the worst paths at the plane port in each corner, with the clock arrivals that set them
set count [expr {[info exists ::env(PORT_PATHS)] ? $::env(PORT_PATHS) : 10}]
set out [open $::env(PORT_OUT) w]
puts $out [join {corner check port register register_clock reference_clock crpr arrival required slack} \t]
set rows 0
foreach corner $::env(PORT_CORNERS) {
  foreach {check side ports} {max to {pln_data* pln_valid pln_external} max from pln_ready
                              min to {pln_data* pln_valid pln_external} min from pln_ready} {
    foreach end [find_timing_paths -path_delay $check -scenes $corner -$side [get_ports $ports] \
                   -group_path_count $count -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        set port [get_full_name [$end pin]]
        set register [get_full_name [$end startpoint]]
        set register_clock [clock_arrival [$end startpoint] $corner $check]
      } else {
        set port [get_full_name [$end startpoint]]
        set register [get_full_name [$end pin]]
        set register_clock [sta::time_sta_ui [$end target_clk_delay]]
      }
      set times [lmap time [list [common_path_credit $end] [$end data_arrival_time] [$end data_required_time] [$end slack]] {
        format %.1f [sta::time_sta_ui $time]
      }]
      set reference_clock [expr {[$end is_output_delay] ? [format %.1f [sta::time_sta_ui [$end target_clk_delay]]] : "-"}]
      set times [list [format %.1f $register_clock] $reference_clock {*}$times]
      puts $out [join [list $corner $check $port $register {*}$times] \t]
      incr rows
    }
  }
}
close $out
if {$rows == 0} {
  fail "no port paths found"
}
puts "port timing: done, $rows paths"
