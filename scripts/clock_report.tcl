proc fail {message} {
  puts stderr "clock report: FAIL: $message"
  exit 1
}

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_LEFS CLOCK_LIBS CLOCK_PARASITICS CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_PARASITICS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# one corner a session, so that arrivals are those of that corner alone
if {[catch {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  source $::env(CLOCK_PARASITICS)
  estimate_parasitics -placement
} message]} {
  fail "cannot load the design: $message"
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "no cells in $::env(CLOCK_DEF)"
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# the registers of a clock behind an input port, or in front of an output port
proc port_registers {port clock} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$clock_pin ne "" && $clock in [lmap source [get_property $clock_pin clocks] {get_property $source name}]} {
      lappend found [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $found]
}

set corner $::env(CLOCK_CORNER)
report_tns -digits 1
# scan_en reaches every flop, so it names no port register
set groups(clk) {vtx_* cmd_* pln_* scan_in* scan_out*}
set groups(ring_clk) {ring_in* ring_out*}
set lines {}
foreach clock {clk ring_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no registers on $clock"
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [arrival $pin]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lappend lines [format "%s %s: %d registers, insertion delay %.1f mean, %.1f to %.1f ps, skew %.1f ps" \
    $corner $clock $count $mean $low $high [expr {$high - $low}]]

  if {$clock eq "clk"} {
    foreach memory [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
      set pin [clock_pin_of $memory]
      if {$pin eq ""} {
        fail "memory [get_full_name $memory] has no clock pin"
      }
      set value [arrival $pin]
      lappend lines [format "%s %s: memory %s at %.1f ps, %+.1f ps from the mean" \
        $corner $clock [get_full_name $memory] $value [expr {$value - $mean}]]
    }
  }

  set worst 0.0
  set worst_pin ""
  set registers 0
  foreach port [get_ports $groups($clock)] {
    foreach name [port_registers $port $clock] {
      set value [arrival [get_pins $name]]
      set offset [expr {$value - $mean}]
      lappend lines [format "%s %s: port %s register %s at %.1f ps, %+.1f ps from the mean" \
        $corner $clock [get_full_name $port] $name $value $offset]
      incr registers
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $name
      }
    }
  }
  if {$registers == 0} {
    fail "no port registers found on $clock"
  }
  lappend lines [format "%s %s: %d port register pins, farthest from the mean %+.1f ps at %s" \
    $corner $clock $registers $worst $worst_pin]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
foreach line $lines {
  if {![string match "*: port *" $line]} {
    puts $line
  }
}
