proc fail {message} {
  puts stderr "repeaters: FAIL: $message"
  exit 1
}

foreach name {REPEATER_DEF REPEATER_LEFS REPEATER_REGISTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(REPEATER_DEF) $::env(REPEATER_LEFS) $::env(REPEATER_REGISTERS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lef $::env(REPEATER_LEFS) {
  read_lef $lef
}
read_def $::env(REPEATER_DEF)
set block [ord::get_db_block]

# buffers and inverters between a register's output and its loads
proc repeaters_after {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}

# registers by name, each with its clones
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set plain [regsub {_clone[0-9]+$} [string map {\\ ""} [$inst getName]] ""]
    dict lappend flops $plain $inst
  }
}

set input [open $::env(REPEATER_REGISTERS)]
gets $input header
set registers 0
set total 0
while {[gets $input line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set name [lindex [split $line ,] 0]
  if {![dict exists $flops $name]} {
    fail "no register $name"
  }
  foreach inst [dict get $flops $name] {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      incr total [repeaters_after $net]
    }
  }
  incr registers
}
puts "repeaters: $total buffers and inverters on the output nets of $registers registers and their clones"
