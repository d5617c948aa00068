# Slack of the paths that a metal change made, timed as sign-off times them:
# its database, libraries, effective constraints and parasitics for one mode
# and corner. Each line is: path, check, slack in ps (or "none").
proc fail {message} {
  puts "eco paths: FAIL: $message"
  exit 1
}

foreach name {PATHS_RUN PATHS_MODE PATHS_CORNER PATHS_LIST PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(PATHS_RUN)
set here $run/timing/$::env(PATHS_MODE)/$::env(PATHS_CORNER)
foreach file [list $run/layout/final.odb $here/sta.tcl $here/effective.sdc $run/parasitics/$::env(PATHS_CORNER).spef $::env(PATHS_LIST)] {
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
  set spef $run/parasitics/$::env(PATHS_CORNER).spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $here/effective.sdc
} message]} {
  fail "cannot load the design: $message"
}

# PATHS_LIST: one path a line, "name from to", where from and to are pins,
# or "-" for any start or end
proc pin {name} {
  set pins [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    error "no single pin $name"
  }
  return $pins
}

proc slack_of {from to kind} {
  set arguments [list -path_delay $kind -group_path_count 1]
  if {$from ne "-"} {
    lappend arguments -from [pin $from]
  }
  if {$to ne "-"} {
    lappend arguments -to [pin $to]
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1000.0}]]
}

set input [open $::env(PATHS_LIST)]
set output [open $::env(PATHS_OUT) w]
set count 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line name from to
  foreach {check kind} {setup max hold min} {
    if {[catch {slack_of $from $to $kind} slack]} {
      fail "$name: $slack"
    }
    puts $output "$name $::env(PATHS_MODE) $::env(PATHS_CORNER) $check $slack"
  }
  incr count
}
close $input
close $output
puts "eco paths: $count paths in $::env(PATHS_MODE) at $::env(PATHS_CORNER)"
