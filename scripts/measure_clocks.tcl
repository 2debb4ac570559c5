source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc report_extremes {sinks arrivals} {
  set order [lsort -real -indices $arrivals]
  foreach {label index} [list earliest [lindex $order 0] latest [lindex $order end]] {
    puts [format "  %-8s %6.3f ns  %s" $label [lindex $arrivals $index] [get_full_name [lindex $sinks $index]]]
  }
}

# A figure over its target that signoff/pending lists under dcu*:clock_script:KEY is printed as open, with the row's
# reason, and does not fail the run.
set failures 0
set open_rows 0
proc pending_reason {key} {
  if {![file exists signoff/pending]} {
    return ""
  }
  set handle [open signoff/pending]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+(.*)$} $line -> row_key reason]} {
      continue
    }
    set parts [split $row_key ":"]
    if {[llength $parts] == 3 && [string match [lindex $parts 0] dcu] && [lindex $parts 1] == "clock_script" \
        && [lindex $parts 2] == $key} {
      return $reason
    }
  }
  return ""
}

proc judge {name value target {key ""}} {
  set verdict [expr {$value <= $target ? "PASS" : "FAIL"}]
  if {$verdict == "FAIL"} {
    set reason [expr {$key == "" ? "" : [pending_reason $key]}]
    if {$reason != ""} {
      set verdict "OPEN (signoff/pending: $reason)"
      incr ::open_rows
    } else {
      incr ::failures
    }
  }
  puts [format "%-34s %7.3f ns  target %5.3f ns  %s" $name $value $target $verdict]
}

# DATABASE AND CORNER
foreach name {DESIGN CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
if {![file exists $design]} {
  stop "no database $design"
}
switch $corner {
  slow {set libraries $liberty_files}
  fast {set libraries $fast_liberty_files}
  default {stop "unknown corner $corner"}
}

foreach lib $libraries {
  read_liberty $lib
}
if {[file extension $design] == ".odb"} {
  read_db $design
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design
}
set sdc constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) != ""} {
  set sdc $::env(SDC)
}
if {![file exists $sdc]} {
  stop "no constraints $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source flow/rc_estimate.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $design, corner $corner, parasitics $parasitics"
puts "constraints $sdc"

# CLOCK SINKS
foreach clock {clk_core rx_clk tx_clk_div} {
  if {[get_clocks -quiet $clock] == ""} {
    stop "no clock $clock"
  }
}

# Every flop on clk_core and rx_clk takes the rising edge in function mode.
set core_sinks {}
set rx_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    continue
  }
  switch $clocks {
    clk_core {lappend core_sinks $pin}
    rx_clk {lappend rx_sinks $pin}
  }
}
set sram_sinks {}
foreach master $sram_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin {A_CLK B_CLK} {
      set sink [get_pins -quiet [get_full_name $inst]/$pin]
      if {$sink != ""} {
        lappend sram_sinks $sink
      }
    }
  }
}
if {[llength $core_sinks] == 0 || [llength $sram_sinks] == 0 || [llength $rx_sinks] == 0} {
  stop "clk_core, its SRAMs or rx_clk has no clock pins"
}

# TREE PRESENT
# Without a tree the pad drives thousands of clock pins on one net, and the
# figures below would describe that net, not a tree. Every sink must sit on a
# net within the cells' fanout limit.
set tree_fanout 8
set widest 0
foreach sink [concat $core_sinks $sram_sinks $rx_sinks] {
  set net [get_nets -of_objects $sink]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [get_full_name $net]
  }
}
if {$widest > $tree_fanout} {
  stop "no clock tree: net $widest_net drives $widest clock pins"
}

# CLOCK_CORE TREE
# The constraints' derates are loaded, so every pin has a late arrival (late
# derate all the way from the pad) and an early one. Skew between two sinks is
# the late arrival of one less the early arrival of the other, less the
# pessimism of the path they share: the late-minus-early difference at the
# output pin where their paths part. That is (late delay from the parting pin
# to the first sink) - (early delay from it to the second). The tree is walked
# from the pad, and at each driver the latest late and earliest early arrival
# of every branch below give the worst pair that parts there. Skew is the worst
# over all drivers and over flops and SRAM clock pins together.
proc edge_of {pin inverted} {
  return [expr {$inverted ? "fall" : "rise"}]
}

set sink_set [dict create]
foreach sink [concat $core_sinks $sram_sinks] {
  dict set sink_set [get_full_name $sink] 1
}

# Returns {latest_late earliest_early late_name early_name} over the sinks below an output pin,
# and keeps the worst skew of the pairs that part at that pin.
set worst_skew -1.0
set walked 0
proc walk_tree {driver inverted} {
  global sink_set worst_skew worst_pair walked
  incr walked
  set edge [edge_of $driver $inverted]
  set driver_late [get_property $driver arrival_max_$edge]
  set driver_early [get_property $driver arrival_min_$edge]
  set branches {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $sink_set $name]} {
      set late [get_property $load arrival_max_rise]
      set early [get_property $load arrival_min_rise]
      if {$inverted} {
        stop "sink $name takes an inverted clock"
      }
      lappend branches [list $late $early $name $name]
      dict set ::reached $name 1
      continue
    }
    set cell [get_cells -of_objects $load]
    set cell_name [get_full_name $cell]
    if {[dict exists $::visited $cell_name]} {
      continue
    }
    dict set ::visited $cell_name 1
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      continue
    }
    set clocks [get_property $output clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk_core] < 0} {
      continue
    }
    set below_inverted [expr {$inverted ^ [string match sg13g2_inv* [get_property $cell ref_name]]}]
    set below [walk_tree [lindex $output 0] $below_inverted]
    if {$below != {}} {
      lappend branches $below
    }
  }
  if {$branches == {}} {
    return {}
  }

  # Worst pair parting here: latest late of one branch against earliest early of another
  set by_late [lsort -real -decreasing -index 0 $branches]
  set by_early [lsort -real -increasing -index 1 $branches]
  if {[llength $branches] > 1} {
    foreach late_branch [lrange $by_late 0 1] {
      foreach early_branch [lrange $by_early 0 1] {
        if {$late_branch eq $early_branch} {
          continue
        }
        set skew [expr {([lindex $late_branch 0] - $driver_late) - ([lindex $early_branch 1] - $driver_early)}]
        if {$skew > $worst_skew} {
          set worst_skew $skew
          set worst_pair [list [lindex $late_branch 2] [lindex $early_branch 3] [get_full_name $driver] \
            [expr {$driver_late - $driver_early}]]
        }
      }
    }
  }
  set latest [lindex $by_late 0]
  set earliest [lindex $by_early 0]
  return [list [lindex $latest 0] [lindex $earliest 1] [lindex $latest 2] [lindex $earliest 3]]
}

set visited [dict create]
set reached [dict create]
set root {}
foreach pad [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets clk_core]]] {
  lappend root {*}[get_pins -quiet -of_objects $pad -filter "direction == output"]
}
if {[llength $root] != 1} {
  stop "no single pad drives the clk_core tree"
}
set tree [walk_tree [lindex $root 0] 0]
puts "clk_core: [llength $core_sinks] flops and [llength $sram_sinks] SRAM clock pins, $walked driver pins walked"

# Every sink must have been reached by the walk.
set sink_count [expr {[llength $core_sinks] + [llength $sram_sinks]}]
if {[dict size $reached] != $sink_count || $worst_skew < 0} {
  stop "the walk from the clk_core pad reached [dict size $reached] of $sink_count sinks"
}

lassign $worst_pair late_sink early_sink parting credit
puts [format "  late     %6.3f ns  %s" [get_property [get_pins $late_sink] arrival_max_rise] $late_sink]
puts [format "  early    %6.3f ns  %s" [get_property [get_pins $early_sink] arrival_min_rise] $early_sink]
puts [format "  parting at %s, common-path credit %.3f ns" $parting $credit]
lassign $tree latest_late earliest_early latest_name earliest_name
puts [format "  latest late %.3f ns at %s, earliest early %.3f ns at %s" \
  $latest_late $latest_name $earliest_early $earliest_name]
judge "clk_core skew" $worst_skew 0.6
judge "clk_core insertion delay" $latest_late 3.5

# CLOCK GATES AND THEIR COPIES
# Per gate: the registers below it, its distance from their centre (x plus y)
# and the arrivals at its clock pin and at those registers.
proc gate_sinks {output} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[dict exists $::sink_set [get_full_name $load]]} {
      lappend sinks $load
      continue
    }
    set below [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    if {[llength $below] == 1} {
      lappend sinks {*}[gate_sinks [lindex $below 0]]
    }
  }
  return $sinks
}

proc inst_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $clock_gate_master"] {
  set name [get_full_name $gate]
  if {[string match spare_* $name]} {
    continue
  }
  set sinks [gate_sinks [get_pins -of_objects $gate -filter "direction == output"]]
  if {$sinks == {}} {
    continue
  }
  set x 0.0
  set y 0.0
  set late {}
  set early {}
  foreach sink $sinks {
    lassign [inst_centre [get_full_name [get_cells -of_objects $sink]]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    lappend late [get_property $sink arrival_max_rise]
    lappend early [get_property $sink arrival_min_rise]
  }
  lassign [inst_centre $name] gate_x gate_y
  set distance [expr {abs($gate_x - $x / [llength $sinks]) + abs($gate_y - $y / [llength $sinks])}]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  puts [format "  gate %-58s %4d flops  %6.1f um  clock pin %6.3f ns  flops %6.3f to %6.3f ns" $name \
    [llength $sinks] $distance [get_property $clock_pin arrival_max_rise] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Spare flops that an ECO put on the tree, against the spread of every sink.
foreach sink $core_sinks {
  set name [get_full_name $sink]
  if {[string match spare_* $name]} {
    puts [format "  spare    late %6.3f ns, early %6.3f ns  %s (sinks: latest late %.3f, earliest early %.3f)" \
      [get_property $sink arrival_max_rise] [get_property $sink arrival_min_rise] $name $latest_late $earliest_early]
  }
}

# RX_CLK TREE
set rx_arrivals {}
foreach sink $rx_sinks {
  lappend rx_arrivals [get_property $sink arrival_max_rise]
}
puts "rx_clk: [llength $rx_sinks] flops"
report_extremes $rx_sinks $rx_arrivals
judge "rx_clk insertion delay" [tcl::mathfunc::max {*}$rx_arrivals] 3.5

# RECEIVE LANES
# Each lane is the delay from its pad to the D pin of the flop that captures
# it, less the rx_clk arrival at that flop's clock pin, for its rising and its
# falling data edge, because one beat can rise on one lane and fall on another.
# A lane's offset is taken late (late data, early clock) and early (early data,
# late clock), and the spread is the largest late offset less the smallest
# early one over both edges, with no credit for the clock path that the lanes
# share. Each edge's own spread is printed as well, since the input pad's fall
# delay is several times its rise delay on every lane alike. The input delays
# are left out, since they are the board's.
proc pad_input_pin {port} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] != $::bondpad_master} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    stop "no single pad takes [get_full_name $port]"
  }
  return [lindex $pins 0]
}

set late_offsets {}
set early_offsets {}
foreach edge {rise fall} {
  set edge_late {}
  set edge_early {}
  foreach port [concat [get_ports rx_data*] [get_ports rx_frame]] {
    set pad_pin [pad_input_pin $port]
    set captures {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint lib_pin_name] == "D"} {
        lappend captures $endpoint
      }
    }
    if {[llength $captures] == 0} {
      stop "no capture flop for [get_full_name $port]"
    }
    foreach capture $captures {
      set flop [get_full_name [get_cells -of_objects $capture]]
      set data_late [expr {[get_property $capture arrival_max_$edge] - [get_property $pad_pin arrival_max_$edge]}]
      set data_early [expr {[get_property $capture arrival_min_$edge] - [get_property $pad_pin arrival_min_$edge]}]
      set clock_late [get_property [get_pins $flop/CLK] arrival_max_rise]
      set clock_early [get_property [get_pins $flop/CLK] arrival_min_rise]
      lappend edge_late [expr {$data_late - $clock_early}]
      lappend edge_early [expr {$data_early - $clock_late}]
      puts [format "  %-4s %-12s %-42s data %6.3f / %6.3f  clock %6.3f / %6.3f" $edge [get_full_name $port] \
        $flop $data_early $data_late $clock_early $clock_late]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$edge_late] - [tcl::mathfunc::min {*}$edge_early]}]
  puts [format "  data %s alone: spread %.3f ns" $edge $spread]
  lappend late_offsets {*}$edge_late
  lappend early_offsets {*}$edge_early
}
set receive_spread [expr {[tcl::mathfunc::max {*}$late_offsets] - [tcl::mathfunc::min {*}$early_offsets]}]
judge "receive data-minus-clock spread" $receive_spread 0.6 receive_spread

# TRANSMIT PINS
# Times are taken at the output pad pins. Data lanes switch on the falling
# edge of tx_clk_div, so tx_clk takes part with its falling edge. The spread
# is the worst over pairs of pins of the late edge of one less the early edge
# of the other, less the pessimism of the clock path that the two share: the
# late-minus-early difference of the falling edge at the last pin common to
# both launch paths.
proc clock_chain {pin clock} {
  set chain [list $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver [lindex $driver 0]
    lappend chain $driver
    set next ""
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[lsearch -exact [lmap item [get_property $input clocks] {get_name $item}] $clock] >= 0} {
        set next $input
        break
      }
    }
    if {$next == ""} {
      break
    }
    lappend chain $next
    set pin $next
  }
  return [lreverse $chain]
}

set late_edges {}
set early_edges {}
set late_owner {}
set early_owner {}
set chains {}
set pin_names {}
foreach port [concat [get_ports tx_data*] [get_ports tx_frame] [get_ports tx_clk]] {
  set name [get_full_name $port]
  set pad_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pad_pin] != 1} {
    stop "no single pad drives $name"
  }
  if {$name == "tx_clk"} {
    set pad_input [get_pins -of_objects [get_cells -of_objects $pad_pin] -filter "direction == input"]
    lappend chains [clock_chain [lindex $pad_input 0] tx_clk_div]
    set edges {fall}
  } else {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path == ""} {
      stop "no path to $name"
    }
    lappend chains [clock_chain [get_property $path startpoint] tx_clk_div]
    set edges {rise fall}
  }
  set line [format "  %-12s" $name]
  foreach edge $edges {
    set late [get_property $pad_pin arrival_max_$edge]
    set early [get_property $pad_pin arrival_min_$edge]
    foreach time [list $late $early] {
      if {![string is double -strict $time] || $time < 0 || $time > 1e6} {
        stop "no $edge arrival at [get_full_name $pad_pin]"
      }
    }
    lappend late_edges $late
    lappend early_edges $early
    lappend late_owner [llength $pin_names]
    lappend early_owner [llength $pin_names]
    append line [format "  %s %6.3f / %6.3f" $edge $early $late]
  }
  puts $line
  lappend pin_names "$name"
}

# Each pair of pins gets the credit of the last clock pin that their chains
# share, counted from the clock's source.
proc shared_pin {first second} {
  set common ""
  foreach pin $first other $second {
    if {$pin eq "" || $pin ne $other} {
      break
    }
    set common $pin
  }
  return $common
}

set worst -1.0
foreach late_index $late_owner late $late_edges {
  foreach early_index $early_owner early $early_edges {
    set common [shared_pin [lindex $chains $late_index] [lindex $chains $early_index]]
    if {$common == ""} {
      stop "two transmit pins share no clock pin"
    }
    set credit [expr {[get_property $common arrival_max_fall] - [get_property $common arrival_min_fall]}]
    set spread [expr {$late - $early - $credit}]
    if {$spread > $worst} {
      set worst $spread
      set worst_pair [list [lindex $pin_names $late_index] [lindex $pin_names $early_index] $common $credit]
    }
  }
}
lassign $worst_pair late_name early_name common credit
puts [format "  latest late %s, earliest early %s, common clock pin %s, credit %.3f ns" \
  $late_name $early_name [get_full_name $common] $credit]
judge "transmit pin transition spread" $worst 0.8 transmit_spread

if {$failures > 0} {
  puts "FAIL: $failures of 5 figures over target at the $corner corner"
  exit 1
}
if {$open_rows > 0} {
  puts "OPEN: $open_rows of 5 figures over target at the $corner corner, each listed in signoff/pending"
  exit 0
}
puts "PASS: every figure within target at the $corner corner"
exit 0
