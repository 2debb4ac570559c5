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

# SETUP MARGINS BY PATH CLASS
# Each clk_core endpoint takes the class of its worst path, by the rules of
# The 150 MHz wall (Setup paths by class), in this order: SRAM read (launched
# by a macro), pad, read-back, predictor, lanes, other.
proc instance_name {pin} {
  get_full_name [get_property $pin instance]
}

proc starts_with {prefix name} {
  string equal -length [string length $prefix] $prefix $name
}

proc unit_of {name} {
  foreach {unit prefixes} $::setup_class_units {
    foreach prefix $prefixes {
      if {[starts_with $prefix $name]} {
        return $unit
      }
    }
  }
  return other
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return pad
  }
  if {[get_property [get_property $start instance] ref_name] in $::sram_masters} {
    return sram_read
  }
  set end_name [instance_name $end]
  foreach prefix $::read_back_ends {
    if {[starts_with $prefix $end_name]} {
      return read_back
    }
  }
  set start_unit [unit_of [instance_name $start]]
  if {$start_unit != "other" && $start_unit == [unit_of $end_name]} {
    return $start_unit
  }
  return other
}

# Worst path of every clk_core endpoint as {class slack endpoint clock_pin}, the
# last two as objects, since names with brackets do not survive a pattern.
proc class_paths {delay corner} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock == "" || [get_name $clock] != "clk_core"} {
      continue
    }
    lappend rows [list [path_class $path] [get_property $path slack] [get_property $path endpoint] \
      [get_property $path endpoint_clock_pin]]
  }
  return $rows
}

# Endpoints and worst slack of each class, one line a class, with the margin.
proc class_lines {label rows margins} {
  set lines {}
  foreach {class margin} $margins {
    set count 0
    set worst ""
    foreach row $rows {
      if {[lindex $row 0] == $class} {
        incr count
        if {$worst == "" || [lindex $row 1] < $worst} {
          set worst [lindex $row 1]
        }
      }
    }
    lappend lines [format "%-22s %-10s %9d %9s %7.3f" $label $class $count \
      [expr {$worst == "" ? "-" : [format %.3f $worst]}] $margin]
  }
  return $lines
}

# A capture register takes the margin of the class of its worst endpoint as
# a setup uncertainty on its clock pin, above the clock's own, and the repair
# runs to the smallest margin. A pin uncertainty replaces the clock's, so the
# clock's is measured first on one pin and added back. Endpoints on ports have
# no clock pin and keep the smallest margin.
proc repair_setup_by_class {margins file args} {
  set smallest [tcl::mathfunc::min {*}[dict values $margins]]
  set rows [class_paths max slow]
  set worst [dict create]
  foreach row $rows {
    lassign $row class slack endpoint clock_pin
    if {$clock_pin == ""} {
      continue
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list $class $slack $clock_pin $endpoint]
    }
  }

  # A pin uncertainty passes down the clock network, so a clock gate or a
  # divider flop would hand its margin to every register behind it. Their
  # own endpoints keep the smallest margin.
  set clock_cells 0
  dict for {name entry} $worst {
    set instance [get_property [lindex $entry 2] instance]
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        dict unset worst $name
        incr clock_cells
        break
      }
    }
  }
  lassign [lindex [dict values $worst] 0] class slack probe probe_end
  set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $probe_end] 0] slack]
  set_clock_uncertainty -setup 0.0 $probe
  set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $probe_end] 0] slack]
  unset_clock_uncertainty -setup $probe
  set clock_uncertainty [expr {$after - $before}]

  set raised {}
  dict for {class margin} $margins {
    set pins {}
    foreach entry [dict values $worst] {
      if {[lindex $entry 0] == $class} {
        lappend pins [lindex $entry 2]
      }
    }
    if {$margin > $smallest && [llength $pins] > 0} {
      set_clock_uncertainty -setup [expr {$clock_uncertainty + $margin - $smallest}] $pins
      lappend raised {*}$pins
    }
  }
  set out [open $file w]
  puts $out [format "clk_core setup uncertainty %.3f ns, repair margin %.3f ns, %d clock pins raised, %d in the clock network left" \
    $clock_uncertainty $smallest [llength $raised] $clock_cells]
  puts $out [format "%-22s %-10s %9s %9s %7s" when class endpoints worst margin]
  foreach line [class_lines "before repair" $rows $margins] {
    puts $out $line
  }
  repair_timing -setup -setup_margin $smallest {*}$args
  if {[llength $raised] > 0} {
    unset_clock_uncertainty -setup $raised
  }
  foreach line [class_lines "after repair" [class_paths max slow] $margins] {
    puts $out $line
  }
  close $out
  puts [exec cat $file]
}

# Worst setup at the slow corner and hold at the fast corner by class.
proc class_slack_table {file margins} {
  set out [open $file w]
  puts $out [format "%-22s %-10s %9s %9s %7s" check class endpoints worst margin]
  foreach line [class_lines "setup slow" [class_paths max slow] $margins] {
    puts $out $line
  }
  foreach line [class_lines "setup fast" [class_paths max fast] $margins] {
    puts $out $line
  }
  foreach line [class_lines "hold fast" [class_paths min fast] $margins] {
    puts $out $line
  }
  foreach line [class_lines "hold slow" [class_paths min slow] $margins] {
    puts $out $line
  }
  close $out
}
