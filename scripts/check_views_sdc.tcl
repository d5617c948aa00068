proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design triangle_setup
} message]} {
  fail "sdc: cannot read the netlist: $message"
}

set sdc $::env(CHECK_SDC)
if {![file readable $sdc]} {
  fail "sdc: cannot read $sdc"
}

# every message of read_sdc is kept, so that a warning fails the check
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]

set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream

set warnings 0
foreach line [split $messages "\n"] {
  if {![regexp {WARNING|ERROR|Warning|Error} $line]} {
    continue
  }
  incr warnings
  set where ""
  if {[regexp {'([^']+)' not found} $line -> name]} {
    set found {}
    for {set index 0} {$index < [llength $lines] && [llength $found] < 3} {incr index} {
      if {[string first $name [lindex $lines $index]] >= 0} {
        lappend found [expr {$index + 1}]
      }
    }
    if {[llength $found] > 0} {
      set where " (line [join $found {, }])"
    }
  }
  puts "FAIL: sdc: [string trim $line]$where"
}
if {$status} {
  fail "sdc: read_sdc stopped: $message"
}
if {$warnings > 0} {
  fail "sdc: $warnings warnings while reading [file tail $sdc]"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "sdc: no clock defined"
}
set commands [llength [lsearch -all -regexp $lines {^\s*[a-z_]+}]]
puts "sdc: $commands commands and the clocks [join $clocks {, }], read with the netlist without warnings"
