# Setup slack at SS of a placed or clocked layout, every failing endpoint
# with its class, and the worst path of each class.
proc fail {message} {
  puts "trial timing: FAIL: $message"
  exit 1
}

foreach name {TIMING_DEF TIMING_LEFS TIMING_LIBS TIMING_SDC TIMING_STAGE TIMING_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(TIMING_STAGE) ni {place cts route}} {
  fail "TIMING_STAGE is place, cts or route"
}
file mkdir $::env(TIMING_OUT)

if {[catch {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  foreach library $::env(TIMING_LIBS) {
    read_liberty $library
  }
  read_def $::env(TIMING_DEF)
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  if {[info exists ::env(TIMING_CLOCK_LAYER)]} {
    set_wire_rc -clock -layer $::env(TIMING_CLOCK_LAYER)
  }
  if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # the port budgets' reference register is chosen from the clock arrivals
  # that the estimate gives, so the constraints are read after it
  set ::env(SIGNOFF_MODE) func
  if {$::env(TIMING_STAGE) ne "place"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(TIMING_SDC)
} message]} {
  fail "cannot load the design: $message"
}

# classes by start and end, ports and memories first
proc stage_of {name} {
  if {[regexp {\.(stage[0-9])_[a-z_]+} $name -> stage]} {
    return $stage
  }
  return output
}

proc path_class {start end end_cell end_master start_master} {
  if {[regexp {^(vtx_|cmd_)} $start] || [regexp {^(vtx_|cmd_)} $end]} {
    return "vertex and command ports"
  }
  if {$start eq "pln_ready"} {
    return "plane port in (pln_ready)"
  }
  if {[regexp {^pln_} $end]} {
    return "plane port out"
  }
  if {[string match fakeram* $end_master]} {
    return "memory pins in"
  }
  if {[string match fakeram* $start_master]} {
    return "memory pins out"
  }
  if {[string match ICG* $end_master]} {
    return "clock-gate enables"
  }
  foreach {pattern class} {
    *u_operand_crossbar.* "operand crossbar"
    *u_operand_store.* "operand store"
    *u_reciprocal.* reciprocal
    *u_classifier.* classifier
    *u_plane_buffer.* "plane buffer"
  } {
    if {[string match $pattern $end_cell]} {
      if {$class eq "reciprocal"} {
        return "reciprocal [stage_of $end_cell]"
      }
      return $class
    }
  }
  if {[string match *u_multiply.* $end_cell]} {
    return "multiplier [stage_of $end_cell]"
  }
  if {[string match *u_add.* $end_cell]} {
    return "adder [stage_of $end_cell]"
  }
  if {[regexp {^(u_[a-z_]+)} $end_cell -> unit]} {
    return "other: $unit"
  }
  return "other"
}

proc object_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc master_of {object} {
  if {[catch {get_cells -of_objects $object} cells] || [llength $cells] == 0} {
    return ""
  }
  return [get_property [lindex $cells 0] ref_name]
}

proc cell_of {object} {
  if {[catch {get_cells -of_objects $object} cells] || [llength $cells] == 0} {
    return ""
  }
  return [object_name [lindex $cells 0]]
}

# every endpoint's worst path: the failing ones listed, all of them counted by class
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set csv [open $::env(TIMING_OUT)/endpoints.csv w]
puts $csv "class,endpoint,startpoint,slack_ps"
array set count {}
array set failing {}
array set worst {}
array set worst_from {}
array set worst_to {}
set worst_slack 1e9
set total 0.0
set failing_endpoints 0
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set end_name [object_name $end]
  set start_name [object_name $start]
  set class [path_class $start_name $end_name [cell_of $end] [master_of $end] [master_of $start]]
  set worst_slack [expr {min($worst_slack, $slack)}]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set worst($class) $slack
    set worst_from($class) $start
    set worst_to($class) $end
  }
  incr count($class)
  if {$slack < 0.0} {
    puts $csv "\"$class\",$end_name,$start_name,[format %.1f $slack]"
    incr failing($class)
    incr failing_endpoints
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set worst_from($class) $start
    set worst_to($class) $end
  }
}
close $csv

set summary [open $::env(TIMING_OUT)/classes.csv w]
puts $summary "class,endpoints,failing_endpoints,worst_slack_ps"
foreach class [lsort [array names count]] {
  puts $summary "\"$class\",$count($class),$failing($class),[format %.1f $worst($class)]"
}
close $summary

# worst slack of any setup check, and total negative slack over the failing endpoints
set report [open $::env(TIMING_OUT)/summary.txt w]
puts $report "stage $::env(TIMING_STAGE)"
puts $report "worst_slack_ps [format %.1f $worst_slack]"
puts $report "total_negative_slack_ps [format %.1f $total]"
puts $report "failing_endpoints $failing_endpoints"
close $report

# the worst path of each class
foreach class [lsort [array names count]] {
  if {$worst($class) >= 0.0 && ![string match *port* $class]} {
    continue
  }
  set file_name [string map {" " _ ( {} ) {} : {}} $class]
  set from $worst_from($class)
  set to $worst_to($class)
  sta::redirect_file_begin $::env(TIMING_OUT)/path_$file_name.txt
  report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}
puts "trial timing: $failing_endpoints failing endpoints, worst [format %.1f $worst_slack] ps"
puts "trial timing: done"
