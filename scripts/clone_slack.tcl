proc fail {message} {
  puts stderr "clone slack: FAIL: $message"
  exit 1
}

foreach name {SLACK_DEF SLACK_LEFS SLACK_SPEF SLACK_SDC SLACK_LIBS SLACK_REGISTERS SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SLACK_DEF) $::env(SLACK_LEFS) $::env(SLACK_SPEF) $::env(SLACK_SDC) $::env(SLACK_LIBS) $::env(SLACK_REGISTERS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# the routed design at one corner, with the extracted parasitics of sign-off
if {[catch {
  foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SLACK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SLACK_SDC)
  read_spef $::env(SLACK_SPEF)
} message]} {
  fail "cannot load the design: $message"
}

# worst slack of the paths through each register's output, and of its clones
set input [open $::env(SLACK_REGISTERS)]
gets $input header
set output [open $::env(SLACK_OUT) w]
puts $output "register,signoff_slack_ps"
set count 0
while {[gets $input line] >= 0} {
  set register [lindex [split $line ,] 0]
  set pins [get_pins -quiet "$register/QN"]
  if {[llength $pins] != 1} {
    fail "no register $register"
  }
  set slack [get_property $pins slack_max]
  foreach clone [get_pins -quiet "${register}_clone*/QN"] {
    set slack [expr {min($slack, [get_property $clone slack_max])}]
  }
  puts $output [format "%s,%.1f" $register $slack]
  incr count
}
close $output
puts "clone slack: $count registers"
