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

set failures 0
proc judge {name value target} {
  set verdict [expr {$value <= $target ? "PASS" : "FAIL"}]
  if {$verdict == "FAIL"} {
    incr ::failures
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $design, corner $corner, parasitics $parasitics"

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
# Arrivals are the late ones of this corner, with the constraints' derates.
# Skew is their spread over flops and SRAM clock pins together.
set core_arrivals {}
foreach sink [concat $core_sinks $sram_sinks] {
  lappend core_arrivals [get_property $sink arrival_max_rise]
}
puts "clk_core: [llength $core_sinks] flops and [llength $sram_sinks] SRAM clock pins"
report_extremes [concat $core_sinks $sram_sinks] $core_arrivals
judge "clk_core skew" [spread $core_arrivals] 0.6
judge "clk_core insertion delay" [tcl::mathfunc::max {*}$core_arrivals] 3.5

# RX_CLK TREE
set rx_arrivals {}
foreach sink $rx_sinks {
  lappend rx_arrivals [get_property $sink arrival_max_rise]
}
puts "rx_clk: [llength $rx_sinks] flops"
report_extremes $rx_sinks $rx_arrivals
judge "rx_clk insertion delay" [tcl::mathfunc::max {*}$rx_arrivals] 3.5

# RECEIVE LANES
# Each lane is its data arrival at the D pin of the flop that captures it,
# less the rx_clk arrival at that flop's clock pin.
set lane_offsets {}
foreach port [concat [get_ports rx_data*] [get_ports rx_frame]] {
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
    set data [expr {max([get_property $capture arrival_max_rise], [get_property $capture arrival_max_fall])}]
    set clock [get_property [get_pins $flop/CLK] arrival_max_rise]
    lappend lane_offsets [expr {$data - $clock}]
    puts [format "  %-12s %-50s data %6.3f  clock %6.3f" [get_full_name $port] $flop $data $clock]
  }
}
judge "receive data-minus-clock spread" [spread $lane_offsets] 0.6

# TRANSMIT PINS
# Times are taken at the output pad pins. Data lanes switch on the falling
# edge of tx_clk_div, so tx_clk takes part with its falling edge.
set transitions {}
foreach port [concat [get_ports tx_data*] [get_ports tx_frame] [get_ports tx_clk]] {
  set name [get_full_name $port]
  set pad_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pad_pin] != 1} {
    stop "no single pad drives $name"
  }
  set edges [expr {$name == "tx_clk" ? {fall} : {rise fall}}]
  set line [format "  %-12s" $name]
  foreach edge $edges {
    set time [get_property $pad_pin arrival_max_$edge]
    if {![string is double -strict $time] || $time < 0 || $time > 1e6} {
      stop "no $edge arrival at [get_full_name $pad_pin]"
    }
    lappend transitions $time
    append line [format "  %s %6.3f" $edge $time]
  }
  puts $line
}
judge "transmit pin transition spread" [spread $transitions] 0.8

if {$failures > 0} {
  puts "FAIL: $failures of 5 figures over target at the $corner corner"
  exit 1
}
puts "PASS: every figure within target at the $corner corner"
exit 0
