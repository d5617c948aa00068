# Clock arrival at every sink of some clock nets, timed as sign-off times
# them: its database, libraries, effective constraints and parasitics for one
# mode and corner. Each line is: net, pin, late and early arrival in ps.
proc fail {message} {
  puts "leaf latency: FAIL: $message"
  exit 1
}

foreach name {LATENCY_RUN LATENCY_MODE LATENCY_CORNER LATENCY_NETS LATENCY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(LATENCY_RUN)
set here $run/timing/$::env(LATENCY_MODE)/$::env(LATENCY_CORNER)
foreach file [list $run/layout/final.odb $here/sta.tcl $here/effective.sdc $run/parasitics/$::env(LATENCY_CORNER).spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# the libraries that sign-off read at this corner
set script [open $here/sta.tcl]
set libraries {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> names]} {
    set libraries [lmap name $names {string trim $name \"}]
  }
}
close $script
if {[llength $libraries] == 0} {
  fail "no library list in $here/sta.tcl"
}

# the constraints are written in ns and fF, the libraries in ps
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $run/layout/final.odb
  set spef $run/parasitics/$::env(LATENCY_CORNER).spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $here/effective.sdc
} message]} {
  fail "cannot load the design: $message"
}

report_worst_slack -max > /dev/null

set output [open $::env(LATENCY_OUT) w]
puts $output "net,pin,late_ps,early_ps"
set count 0
foreach name $::env(LATENCY_NETS) {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    fail "no net $name"
  }
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    puts $output [format "%s,%s,%.1f,%.1f" $name [get_full_name $pin] [expr {$late * 1000.0}] [expr {$early * 1000.0}]]
    incr count
  }
}
close $output
puts "leaf latency: $count sinks in $::env(LATENCY_MODE) at $::env(LATENCY_CORNER)"
