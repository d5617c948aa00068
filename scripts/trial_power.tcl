# Power at TT of a placed layout from a sign-off run's workload activity.
# Ports and the pins of flip-flops, clock gates and memories take its toggle
# rates, scaled to the clock period of the layout, and the logic between
# them propagates them. Logic names differ between netlists, so its own
# rates would be matched on some cells and not others.
proc fail {message} {
  puts "trial power: FAIL: $message"
  exit 1
}

foreach name {POWER_DEF POWER_LEFS POWER_LIBS POWER_SDC POWER_ACTIVITY POWER_SCALE POWER_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

if {[catch {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  foreach library $::env(POWER_LIBS) {
    read_liberty $library
  }
  read_def $::env(POWER_DEF)
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(POWER_SDC)
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  estimate_parasitics -placement
} message]} {
  fail "cannot load the design: $message"
}

# the activity file's rates, without its own loop that applies them
namespace eval ::so {}
set activity [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $activity line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr entries
  }
}
close $activity
if {$entries == 0} {
  fail "no activity entries in $::env(POWER_ACTIVITY)"
}

set sequential {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set sequential [string map {\\ {}} [$inst getName]] 1
  }
}

set scale $::env(POWER_SCALE)
set matched 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set full_name [string map {\\ {}} [get_full_name $object]]
    set slash [string last / $full_name]
    if {$slash >= 0 && ![dict exists $sequential [string range $full_name 0 [expr {$slash - 1}]]]} {
      continue
    }
    set name [string map {/ .} $full_name]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) rate duty
      $setter $object [expr {$rate * $scale}] $duty
      incr matched
    }
  }
}

sta::redirect_file_begin $::env(POWER_OUT).txt
report_power
sta::redirect_file_end

# The plane port's own cells: the registers that hold, choose or gate the
# shown beat, and the logic between the port registers and the pln_ pins.
set port_cells [get_cells -quiet {u_plane_buffer.held_* u_plane_buffer.ready_taken* u_plane_buffer.refill_taken*
  u_plane_buffer.choose* u_plane_buffer.next_taken* u_plane_buffer.next_first_taken* u_plane_buffer.u_port_gate*}]
set frontier [get_nets -quiet {pln_valid pln_data* pln_external}]
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $frontier -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $sequential [string map {\\ {}} [get_full_name $cell]]]} {
      continue
    }
    lappend port_cells $cell
    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  set frontier $next
}
set port_cells [lsort -unique $port_cells]
sta::redirect_file_begin $::env(POWER_OUT)_port.txt
report_power -instances $port_cells
sta::redirect_file_end
puts "trial power: [llength $port_cells] plane port cells"
puts "trial power: $entries activity entries, $matched pins and ports annotated, rates scaled by $scale"
puts "trial power: done"
