# SLACK BY CLOCK
# Each line gives the worst and the total negative slack of one clock, corner
# and check, with the ends of the worst path. Unclocked ends (ports bounded by
# set_max_delay alone) are listed under "none". The worst slacks are returned
# as a dictionary by clock, corner and check.
proc clock_slack_table {file} {
  set slacks [dict create]
  set out [open $file w]
  puts $out [format "%-12s %-6s %-6s %9s %10s %6s  %s" clock corner check wns tns fails "worst path"]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      array unset worst
      array unset total
      array unset fails
      array unset ends
      set paths [find_timing_paths -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock == "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![info exists worst($clock)] || $slack < $worst($clock)} {
          set worst($clock) $slack
          set ends($clock) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        if {![info exists total($clock)]} {
          set total($clock) 0.0
          set fails($clock) 0
        }
        if {$slack < 0} {
          set total($clock) [expr {$total($clock) + $slack}]
          incr fails($clock)
        }
      }
      foreach clock [lsort [array names worst]] {
        dict set slacks $clock $corner $check $worst($clock)
        puts $out [format "%-12s %-6s %-6s %9.3f %10.3f %6d  %s" $clock $corner $check \
          $worst($clock) $total($clock) $fails($clock) $ends($clock)]
      }
    }
  }
  close $out
  return $slacks
}

# CLOCK TREES
# Latency from each clock port to its register and SRAM clock pins, pad
# included, with the derates taken off so that the figures are the tree's own.
proc clock_tree_table {file} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::redirect_file_begin $file
  foreach corner {slow fast} {
    puts "CORNER $corner"
    report_clock_latency -corner $corner
  }
  set late {}
  set early {}
  foreach pin [get_pins {*u_macro/A_CLK *u_macro/B_CLK}] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts [format "SRAM clock pins: %d, %.3f to %.3f ns slow, %.3f to %.3f ns fast" [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  sta::redirect_file_end
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
}

# HOLD REPAIR
# The SRAM inputs get a larger hold margin through a hold uncertainty on their
# clock pins. It replaces the clocks' own 0.05 ns there, and is taken off
# again after the repair.
proc repair_hold {margin sram_margin} {
  set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
  set_clock_uncertainty -hold [expr {0.05 + $sram_margin - $margin}] $sram_clock_pins
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $sram_clock_pins
}
