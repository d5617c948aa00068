# The router times an output delay against its reference register as it
# times a capturing register: setup against the early clock arrival plus the
# common path's pessimism, hold against the late arrival less it. Sign-off
# takes the late arrival for setup and the early one for hold, with no
# common-path credit, which on the plane outputs differed by 33 ps (run
# flow-port). Each output delay that counts from a register is restated by
# that difference, at the corner where its check is worst.

# OpenSTA's path ends have no crpr method, and it counts no common-path
# credit against a reference pin
proc common_path_credit {end} {
  if {[catch {$end crpr} credit]} {
    return 0.0
  }
  return $credit
}

proc restate_output_budgets {scenes} {
  # path ends last only until the next search, so their figures are kept
  set ends {}
  foreach scene $scenes {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -scenes $scene -to [all_outputs] \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_output_delay] || [$end target_clk_path] eq "NULL"} {
          continue
        }
        set reference [[$end target_clk_path] pin]
        if {[$reference is_top_level_port]} {
          continue
        }
        dict set ends [$end pin] $scene $side [dict create slack [$end slack] clock [$end target_clk_delay] \
          credit [common_path_credit $end] delay [$end margin] reference $reference \
          name [get_name [$end target_clk]]]
      }
    }
  }

  set restated 0
  dict for {port corners} $ends {
    set setup ""
    set hold ""
    dict for {scene pair} $corners {
      if {[dict size $pair] != 2} {
        continue
      }
      if {$setup eq "" || [dict get $pair max slack] < [dict get $setup max slack]} {
        set setup $pair
      }
      if {$hold eq "" || [dict get $pair min slack] < [dict get $hold min slack]} {
        set hold $pair
      }
    }
    if {$setup eq ""} {
      continue
    }
    set late [expr {max([dict get $setup max clock], [dict get $setup min clock])}]
    set setup_gap [expr {$late - [dict get $setup max clock] - [dict get $setup max credit]}]
    set early [expr {min([dict get $hold max clock], [dict get $hold min clock])}]
    set hold_gap [expr {[dict get $hold min clock] + [dict get $hold min credit] - $early}]
    if {[sta::time_sta_ui [expr {abs($setup_gap) + abs($hold_gap)}]] < 0.01} {
      continue
    }
    set clock [dict get $setup max name]
    set reference [dict get $setup max reference]
    set_output_delay -clock $clock -reference_pin $reference -max \
      [sta::time_sta_ui [expr {[dict get $setup max delay] - $setup_gap}]] $port
    set_output_delay -clock $clock -reference_pin $reference -min \
      [sta::time_sta_ui [expr {[dict get $hold min delay] + $hold_gap}]] $port
    incr restated
  }
  return $restated
}
