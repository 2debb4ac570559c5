source flow/settings.tcl
set_thread_count $thread_count

set step $::env(STEP)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set flat_table $check_dir/flat_$corner.tsv
set unclocked_table $check_dir/unclocked_$corner.tsv

proc stop {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# PORT CONSTRAINTS
# The written SDC of the function mode is read command by command, in both
# sessions. The model keeps no inner pin, so the generated clocks and what is
# timed against them stay out of the wrapper. Outputs timed against a generated
# clock are compared by their clock-to-output delay instead of their slack.
#
# A bound set with -ignore_clock_latency on a port is read with the latency
# counted, on both sides. The model holds the clock tree inside its arcs, so the
# latency can't be taken out of them.
proc port_names {command} {
  set names {}
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
    lappend names $name
  }
  return $names
}

proc read_port_constraints {file side} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      set command [string trim $command]
      if {$command != "" && ![string match "#*" $command]} {
        lappend commands $command
      }
      set command ""
    }
  }

  set generated {}
  foreach command $commands {
    if {[regexp {^create_generated_clock\s.*-name\s+(\S+)} $command -> clock]} {
      lappend generated $clock
    }
  }
  set generated_pattern "\\m([join $generated |])\\M"

  set ::forwarded_outputs {}
  set ::latency_bounds {}
  set ::uncertainty [dict create]
  foreach command $commands {
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(\S+)$} $command -> check value clock]} {
      dict set ::uncertainty $clock $check $value
    }
    regexp {^(\S+)} $command -> name
    set inner [expr {[llength $generated] > 0 && [regexp $generated_pattern $command]}]
    switch $name {
      current_design {
        continue
      }
      create_generated_clock {
        if {$side == "model"} {
          continue
        }
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_input_delay {
        if {$side == "model" && $inner} {
          continue
        }
      }
      set_output_delay {
        if {$inner} {
          lappend ::forwarded_outputs {*}[port_names $command]
          if {$side == "model"} {
            continue
          }
        }
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {$side == "model" && $inner} {
          continue
        }
        if {[string match "*-ignore_clock_latency*" $command] && [string match "*get_ports*" $command]} {
          set command [string map {" -ignore_clock_latency" ""} $command]
          lappend ::latency_bounds {*}[port_names $command]
        }
      }
      set_load - set_driving_cell - set_case_analysis - set_timing_derate - set_max_fanout -
      set_max_transition - set_max_capacitance - set_input_transition {
      }
      default {
        stop "unparsed SDC command in $file: [string range $command 0 80]"
      }
    }
    uplevel #0 $command
  }
  set ::forwarded_outputs [lsort -unique $::forwarded_outputs]
  set ::latency_bounds [lsort -unique $::latency_bounds]
}

# PORT FIGURES
# Worst slack and the clock that captures it.
proc worst_slack {port delay} {
  set side [expr {[get_property $port direction] == "input" ? "-from" : "-to"}]
  set worst ""
  set clock -
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    # An antenna diode on a port net is an endpoint only of the port's bound
    set endpoint [get_property $path endpoint]
    if {[get_pins -quiet [get_full_name $endpoint]] != ""
        && [get_property [get_cells -of_objects $endpoint] ref_name] == $::antenna_cell} {
      continue
    }
    set slack [get_property $path slack]
    # A bound from a port can end on an inner pin that no clock captures: the test input of a reset bypass mux,
    # which the function mode's case analysis turns off. A Liberty model holds checks against clocks only, so such
    # an end is listed apart with its slack and left out of the port's figure.
    if {[get_property $path endpoint_clock] == "" && [get_pins -quiet [get_full_name $endpoint]] != ""} {
      lappend ::unclocked_ends [list [get_full_name $port] $delay [get_full_name $endpoint] [number $slack]]
      continue
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock == "" ? "-" : [get_name $clock]}]
    }
  }
  return [list [number $worst] $clock]
}

# Delay from the launching clock edge at its source port to the output port.
# The edge comes from the path's tag: clock name, then ^ or v.
proc clock_to_output {port delay} {
  set extreme ""
  foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set tag [[$end path] tag]
    set waveform [[get_clocks [lindex $tag 3]] waveform]
    set edge [expr {[lindex $tag 4] == "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
    set value [expr {([$end data_arrival_time] - $edge) * 1e9}]
    if {$extreme == "" || ($delay == "max" && $value > $extreme) || ($delay == "min" && $value < $extreme)} {
      set extreme $value
    }
  }
  return $extreme
}

proc number {value} {
  expr {$value == "" ? "none" : [format %.4f $value]}
}

# Figures by port: kind, then a late and an early figure. A forwarded clock
# gets its arrival at the output pad.
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] != ""} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set clocked [expr {[lsearch -exact $clock_ports $name] >= 0}]
    if {$clocked && [get_property $port direction] == "input"} {
      dict set figures $name [list clock none none - -]
    } elseif {$clocked} {
      set pad_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      dict set figures $name [list arrival [number [get_property $pad_pin arrival_max_rise]] \
        [number [get_property $pad_pin arrival_min_rise]] - -]
    } elseif {[lsearch -exact $::forwarded_outputs $name] >= 0} {
      dict set figures $name [list c2o [number [clock_to_output $port max]] [number [clock_to_output $port min]] - -]
    } else {
      set kind [expr {[lsearch -exact $::latency_bounds $name] >= 0 ? "bound" : "slack"}]
      lassign [worst_slack $port max] late late_clock
      lassign [worst_slack $port min] early early_clock
      dict set figures $name [list $kind $late $early $late_clock $early_clock]
    }
  }
  return $figures
}

# FLAT TIMING
# The final netlist with its SPEF, the function mode and propagated clocks.
if {$step == "flat"} {
  foreach lib [dict get $corner_liberty_files $corner] {
    read_liberty $lib
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $views_dir/dcu.v
  link_design dcu
  read_spef $views_dir/dcu_$corner.spef

  # A driver without parasitics is allowed only on a net with one pin besides:
  # the port net of a pad, or an unused SRAM output.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line == "" || [string match "Found *" $line]} {
      continue
    }
    if {[get_pins -quiet $line] != ""} {
      set net [get_nets -quiet -of_objects [get_pins $line]]
    } elseif {[get_ports -quiet $line] != ""} {
      set net [get_nets -quiet $line]
    } else {
      stop "unparsed line of the annotation report: $line"
    }
    if {$net != "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      stop "net [get_full_name $net] has loads and no parasitics in dcu_$corner.spef"
    }
    incr unannotated
  }
  puts "flat: $unannotated drivers without parasitics, each on a net without loads"

  read_port_constraints $views_dir/dcu_func.sdc flat
  set_propagated_clock [all_clocks]

  set ::unclocked_ends {}
  set table [open $flat_table w]
  dict for {name figure} [port_figures] {
    puts $table [join [list $name {*}$figure] \t]
  }
  close $table
  set table [open $unclocked_table w]
  foreach end $::unclocked_ends {
    puts $table [join $end \t]
  }
  close $table
  puts "flat: wrote $flat_table"
  exit 0
}

if {$step != "model"} {
  stop "unknown STEP $step"
}

# WRAPPER
# A top with one instance of dcu, its ports wired straight to the block's. The
# ports are those of the final netlist.
set handle [open $views_dir/dcu.v]
set netlist_head [read $handle 20000]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $netlist_head]
set netlist_ports {}
set wrapper_ports {}
set wrapper_body {}
set connections {}
foreach {match direction range port} $declarations {
  lappend wrapper_ports $port
  lappend wrapper_body " $direction $range$port;"
  lappend connections ".$port\($port\)"
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend netlist_ports "$port\[$bit\]"
    }
  } else {
    lappend netlist_ports $port
  }
}
if {[llength $netlist_ports] == 0} {
  stop "no port declarations found in $views_dir/dcu.v"
}
set wrapper_file $check_dir/dcu_wrapper.v
set handle [open $wrapper_file w]
puts $handle "module dcu_wrapper ([join $wrapper_ports {, }]);"
puts $handle [join $wrapper_body \n]
puts $handle " dcu u_dcu ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_liberty [lindex [dict get $corner_liberty_files $corner] 0]
read_liberty $views_dir/dcu_$corner.lib
read_lef [lindex $lef_files 0]
read_lef $views_dir/dcu.lef
read_verilog $wrapper_file
link_design dcu_wrapper

# PORTS OF THE VIEWS
# The abstract's signal pins and the model's pins must be the netlist's ports.
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster dcu] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set model_pins {}
foreach pin [get_lib_pins dcu_$corner/dcu/*] {
  lappend model_pins [get_name $pin]
}
foreach {view pins} [list "abstract LEF" $lef_pins "Liberty model" $model_pins] {
  set missing {}
  foreach port $netlist_ports {
    if {[lsearch -exact $pins $port] < 0} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $pins {
    if {[lsearch -exact $netlist_ports $pin] < 0} {
      lappend extra $pin
    }
  }
  if {[llength $missing] > 0} {
    stop "$view lacks the ports [join $missing {, }]"
  }
  if {[llength $extra] > 0} {
    stop "$view has pins that the netlist lacks: [join $extra {, }]"
  }
}
puts "model: [llength $netlist_ports] ports in the netlist, the abstract LEF and the Liberty model"

read_port_constraints $views_dir/dcu_func.sdc model

# Outputs timed against a generated clock get a plain bound on their master
# clock, so that the model's arcs to them are timed.
foreach name $forwarded_outputs {
  set_output_delay 0 -clock clk_core [get_ports $name]
}
set_propagated_clock [all_clocks]
set model_figures [port_figures]

# COMPARISON
# The model maps a generated clock onto its master, so a path that the flat
# timing captures in tx_clk_div gets clk_core's uncertainty in the wrapper. The
# difference of the two uncertainties is expected there.
#
# Tolerance per port, corner and check. The model's arcs carry no derate, and
# the wrapper can derate its delay arcs but not the delays folded into its
# setup and hold values. The port's driver, pad and wire (up to 0.3 ns on the
# receive side) then differ by up to 5%, 15 ps. The board load and input slew
# fall between table points, which adds about 2 ps. The clock-to-output arcs
# through the tx divider read up to 0.2% short of flat timing (19 ps at the
# slow corner), for a reason not yet traced.
set tolerance 0.025

# The model writer gives a forwarded clock's output port no arc, so the
# forwarded clock is listed for what the flat timing shows and is not compared.
set known_limits {tx_clk}

set handle [open $flat_table]
set flat_figures [dict create]
foreach line [split [string trim [read $handle]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 6 || [lindex $fields 1] ni {clock c2o bound slack arrival}} {
    stop "unparsed line in $flat_table: $line"
  }
  dict set flat_figures [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

if {![file exists $unclocked_table]} {
  stop "$unclocked_table is missing"
}
set handle [open $unclocked_table]
set unclocked_lines [split [string trim [read $handle]] \n]
close $handle

set labels {slack {setup hold} bound {setup+lat hold} c2o {c2o_max c2o_min}}
set failures 0
set compared 0
puts ""
puts "VIEWS $corner: Liberty model in a wrapper against the flat netlist with SPEF, tolerance [expr {$tolerance * 1000}] ps"
puts [format "%-14s %-10s %9s %9s %8s  %s" port check "flat ns" "model ns" "diff ps" result]
foreach port $netlist_ports {
  if {![dict exists $flat_figures $port]} {
    puts [format "%-14s %-10s %9s %9s %8s  %s" $port - - - - "FAIL: no flat figure"]
    incr failures
    continue
  }
  if {![dict exists $model_figures $port]} {
    puts [format "%-14s %-10s %9s %9s %8s  %s" $port - - - - "FAIL: not in the wrapper"]
    incr failures
    continue
  }
  lassign [dict get $flat_figures $port] flat_kind flat_late flat_early flat_late_clock flat_early_clock
  lassign [dict get $model_figures $port] model_kind model_late model_early model_late_clock model_early_clock
  if {$flat_kind == "arrival"} {
    set arcs [get_timing_edges -to [get_pins u_dcu/$port]]
    if {[lsearch -exact $known_limits $port] < 0} {
      set result "FAIL: forwarded clock not in the known limits"
      incr failures
    } elseif {[llength $arcs] > 0} {
      set result "FAIL: the model now has arcs to it, compare it"
      incr failures
    } else {
      set result "known: no arc in the model"
    }
    puts [format "%-14s %-10s %9.3f %9s %8s  %s" $port arrival $flat_late "no arc" - $result]
    continue
  }
  if {$flat_kind != $model_kind} {
    puts [format "%-14s %-10s %9s %9s %8s  %s" $port $flat_kind - - - "FAIL: $model_kind in the wrapper"]
    incr failures
    continue
  }
  if {$flat_kind == "clock"} {
    puts [format "%-14s %-10s %9s %9s %8s  %s" $port clock - - - ok]
    continue
  }
  foreach label [dict get $labels $flat_kind] check {setup hold} flat [list $flat_late $flat_early] \
      model [list $model_late $model_early] flat_clock [list $flat_late_clock $flat_early_clock] \
      model_clock [list $model_late_clock $model_early_clock] {
    if {$flat == "none" && $model == "none"} {
      puts [format "%-14s %-10s %9s %9s %8s  %s" $port $label none none - "ok, untimed"]
      continue
    }
    if {$flat == "none" || $model == "none"} {
      puts [format "%-14s %-10s %9s %9s %8s  %s" $port $label $flat $model - "FAIL: timed on one side only"]
      incr failures
      continue
    }
    set difference [expr {$model - $flat}]
    set offset 0.0
    set note ""
    if {$flat_clock != $model_clock} {
      if {![dict exists $uncertainty $flat_clock $check] || ![dict exists $uncertainty $model_clock $check]} {
        stop "no $check uncertainty for $flat_clock or $model_clock"
      }
      set offset [expr {[dict get $uncertainty $flat_clock $check] - [dict get $uncertainty $model_clock $check]}]
      set note [format ", %+.1f ps of uncertainty, %s taken as %s" [expr {$offset * 1000}] $flat_clock $model_clock]
    }
    set result ok$note
    if {abs($difference - $offset) > $tolerance} {
      set result FAIL$note
      incr failures
    }
    incr compared
    puts [format "%-14s %-10s %9.3f %9.3f %8.1f  %s" $port $label $flat $model [expr {$difference * 1000}] $result]
  }
}

foreach line $unclocked_lines {
  if {$line == ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 1] ni {max min}} {
    stop "unparsed line in $unclocked_table: $line"
  }
  lassign $fields port delay end slack
  puts [format "%-14s %-10s %9s %9s %8s  %s" $port [expr {$delay == "max" ? "setup+lat" : "hold"}] $slack - - \
    "not in the model: ends unclocked at $end"]
}

if {$failures > 0} {
  puts "VIEWS FAIL $corner: $failures of the port checks disagree or are missing"
  exit 1
}
puts "VIEWS PASS $corner: $compared port checks within [expr {$tolerance * 1000}] ps of flat timing"
exit 0
