source flow/settings.tcl

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set start [clock milliseconds]

# DATABASE AND CORNER
# The corner's Liberty and parasitics are the only ones in the session, so
# each corner runs in a session of its own.
foreach name {DESIGN CORNER SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set spef $::env(SPEF)
set sdc constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) != ""} {
  set sdc $::env(SDC)
}
switch $corner {
  slow {set libraries $liberty_files}
  fast {set libraries $fast_liberty_files}
  default {stop "unknown corner $corner"}
}
foreach file [concat [list $design $spef $sdc] $libraries] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

foreach lib $libraries {
  read_liberty $lib
}
read_db $design
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "database $design, corner $corner, parasitics $spef"
puts "constraints $sdc"

# CLOCK SINKS
# As in the clock script: flops whose clock pin sees clk_core alone, and the
# SRAM clock pins.
if {[get_clocks -quiet clk_core] == ""} {
  stop "no clock clk_core"
}
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] == "clk_core"} {
    dict set sinks [get_full_name $pin] flop
  }
}
set flop_count [dict size $sinks]
foreach master $sram_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {$pin != ""} {
        dict set sinks [get_full_name $pin] sram
      }
    }
  }
}
if {$flop_count == 0 || [dict size $sinks] == $flop_count} {
  stop "clk_core has no flop or no SRAM clock pin"
}

# TREE WALK
# Every driver pin keeps the latest late and earliest early arrival of the
# sinks below it. The skew of a pair that parts at a driver is the late
# arrival of one less the early arrival of the other, less the late-minus-early
# difference at that driver, as the clock script takes it.
set below [dict create]
set visited [dict create]
set reached 0
set base_skew -1.0

proc load_extremes {load} {
  set name [get_full_name $load]
  if {[dict exists $::sinks $name]} {
    return [list [get_property $load arrival_max_rise] [get_property $load arrival_min_rise] $name $name]
  }
  set output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  if {[llength $output] == 1 && [dict exists $::below [get_full_name $output]]} {
    return [dict get $::below [get_full_name $output]]
  }
  return {}
}

proc combine {branches} {
  if {$branches == {}} {
    return {}
  }
  set latest [lindex [lsort -real -decreasing -index 0 $branches] 0]
  set earliest [lindex [lsort -real -increasing -index 1 $branches] 0]
  return [list [lindex $latest 0] [lindex $earliest 1] [lindex $latest 2] [lindex $earliest 3]]
}

proc walk {driver inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set branches {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $::sinks $name]} {
      if {$inverted} {
        stop "sink $name takes an inverted clock"
      }
      incr ::reached
      lappend branches [load_extremes $load]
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
    if {"clk_core" ni [lmap clock [get_property $output clocks] {get_name $clock}]} {
      continue
    }
    set flip [string match sg13g2_inv* [get_property $cell ref_name]]
    set branch [walk [lindex $output 0] [expr {$inverted ^ $flip}]]
    if {$branch != {}} {
      lappend branches $branch
    }
  }
  if {$branches == {}} {
    return {}
  }

  # Worst pair of branches parting here
  set credit [expr {[get_property $driver arrival_max_$edge] - [get_property $driver arrival_min_$edge]}]
  set count [llength $branches]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} {
        continue
      }
      set late_branch [lindex $branches $i]
      set early_branch [lindex $branches $j]
      set skew [expr {[lindex $late_branch 0] - [lindex $early_branch 1] - $credit}]
      if {$skew > $::base_skew} {
        set ::base_skew $skew
        set ::base_pair [list [lindex $late_branch 2] [lindex $early_branch 3] [get_full_name $driver]]
      }
    }
  }
  set extremes [combine $branches]
  dict set ::below [get_full_name $driver] $extremes
  return $extremes
}

set root {}
foreach pad [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets clk_core]]] {
  lappend root {*}[get_pins -quiet -of_objects $pad -filter "direction == output"]
}
if {[llength $root] != 1} {
  stop "no single pad drives the clk_core tree"
}
set root [lindex $root 0]
set tree [walk $root 0]
if {$reached != [dict size $sinks] || $base_skew < 0} {
  stop "the walk from the clk_core pad reached $reached of [dict size $sinks] sinks"
}
lassign $tree latest_late earliest_early latest_name earliest_name

# REGISTER FILE LEAF
# The leaf that clocks the most read_data flops. A tie goes to the first net
# by name, so that both corners start from the same leaf.
set counts [dict create]
foreach cell [get_cells -quiet u_core.u_reg_file.read_data*] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin != "" && [dict exists $sinks [get_full_name $pin]]} {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
}
if {[dict size $counts] == 0} {
  stop "no u_core.u_reg_file.read_data flop is a clk_core sink"
}
set leaf ""
set leaf_count 0
foreach net [lsort -dictionary [dict keys $counts]] {
  if {[dict get $counts $net] > $leaf_count} {
    set leaf $net
    set leaf_count [dict get $counts $net]
  }
}

# ECO SITE
# The new gate stands at the centre of the leaf's read_data flops. The free
# share of the rows is taken over the box of the read stage (read_data and
# bus_wdata flops), where the new flops go into fill sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set site_x 0.0
set site_y 0.0
set leaf_flops [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]]
foreach cell $leaf_flops {
  if {[string match u_core.u_reg_file.read_data* [get_full_name $cell]]} {
    lassign [centre [get_full_name $cell]] x y
    set site_x [expr {$site_x + $x / $leaf_count}]
    set site_y [expr {$site_y + $y / $leaf_count}]
  }
}

set xs {}
set ys {}
foreach cell [concat [get_cells -quiet u_core.u_reg_file.read_data*] [get_cells -quiet u_core.u_reg_file.bus_wdata*]] {
  lassign [centre [get_full_name $cell]] x y
  lappend xs [expr {round($x * $dbu)}]
  lappend ys [expr {round($y * $dbu)}]
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box box_x0 box_y0 box_x1 box_y1
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" && [$master getType] != "CORE_SPACER"} {
    continue
  }
  set bbox [$inst getBBox]
  set width [expr {min([$bbox xMax], $box_x1) - max([$bbox xMin], $box_x0)}]
  set height [expr {min([$bbox yMax], $box_y1) - max([$bbox yMin], $box_y0)}]
  if {$width <= 0 || $height <= 0} {
    continue
  }
  set area [expr {double($width) * $height / $dbu / $dbu}]
  if {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$fill_area + $cell_area <= 0} {
  stop "no standard cells in the read stage's box"
}
set free_share [expr {$fill_area / ($fill_area + $cell_area)}]

# CANDIDATE TAPS
# From the leaf up to the net of the root buffer, whose driver takes the pad.
set candidates {}
set net [get_nets $leaf]
while {1} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    stop "net [get_full_name $net] has no single driver"
  }
  if {[get_full_name $driver] == [get_full_name $root]} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    stop "[get_full_name $cell] has [llength $inputs] clk_core inputs"
  }
  lappend candidates [list $net $driver [lindex $inputs 0]]
  set net [get_nets -of_objects [lindex $inputs 0]]
}
if {$candidates == {}} {
  stop "no tree buffer above $leaf"
}

# Everything from the pad down to a net must be a tree buffer, or the new gate
# would take a gated or inverted clock. The first other cell is noted.
set through buffers
set paths {}
foreach candidate [lreverse $candidates] {
  set master [get_property [get_cells -of_objects [lindex $candidate 1]] ref_name]
  if {$through == "buffers" && $master ni $cts_buffers} {
    set through $master
  }
  lappend paths $through
}
set paths [lreverse $paths]

proc stub_length {net_name} {
  set shortest ""
  foreach iterm [[$::block findNet $net_name] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distance [expr {abs($x / double($::dbu) - $::site_x) + abs($y / double($::dbu) - $::site_y)}]
    if {$shortest == "" || $distance < $shortest} {
      set shortest $distance
    }
  }
  return $shortest
}

proc format_extremes {extremes} {
  if {$extremes == {}} {
    return [list - - - -]
  }
  lassign $extremes late early late_name early_name
  list [format %.4f $late] [format %.4f $early] $late_name $early_name
}

# TABLE
set out [open $::env(OUT).new w]
puts $out "corner $corner"
puts $out "design $design"
puts $out "parasitics $spef"
puts $out "constraints $sdc"
puts $out "sinks [dict size $sinks] flops $flop_count sram [expr {[dict size $sinks] - $flop_count}]"
puts $out [format "latest_late %.4f %s" $latest_late $latest_name]
puts $out [format "earliest_early %.4f %s" $earliest_early $earliest_name]
puts $out [format "skew %.4f %s" $base_skew [join $base_pair " "]]
puts $out "leaf $leaf $leaf_count"
puts $out [format "site %.2f %.2f" $site_x $site_y]
puts $out [format "free %.4f %.2f %.2f %.2f %.2f" $free_share \
  [expr {$box_x0 / double($dbu)}] [expr {$box_y0 / double($dbu)}] \
  [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]
puts $out [join {columns level net driver master input input_slew late early slew_late slew_early fanout load_ff
  stub_um driver_late driver_early below_late below_early below_late_sink below_early_sink
  side_late side_early side_late_sink side_early_sink path} " "]

set level 0
set lower ""
foreach candidate $candidates path $paths {
  lassign $candidate net driver input
  set net_name [get_full_name $net]
  set driver_name [get_full_name $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]

  # Tap arrivals
  # Late from the latest load pin and early from the driver pin, so that the
  # wire of the net counts against both checks.
  set late 0.0
  set slew_late 0.0
  foreach load $loads {
    set late [expr {max($late, [get_property $load arrival_max_rise])}]
    set slew_late [expr {max($slew_late, [get_property $load slew_max_rise])}]
  }
  set early [get_property $driver arrival_min_rise]
  set slew_early [get_property $driver slew_min_rise]

  # Sinks parting from the new gate at this driver
  set branches {}
  foreach load $loads {
    if {$lower != "" && [get_full_name [get_cells -of_objects $load]] == $lower} {
      continue
    }
    set extremes [load_extremes $load]
    if {$extremes != {}} {
      lappend branches $extremes
    }
  }

  set load_ff [expr {[$net capacitance [sta::cmd_corner] max] * 1e15}]
  puts $out [join [list candidate $level $net_name $driver_name \
    [get_property [get_cells -of_objects $driver] ref_name] [get_property $input lib_pin_name] \
    [format %.4f [get_property $input slew_max_rise]] [format %.4f $late] [format %.4f $early] \
    [format %.4f $slew_late] [format %.4f $slew_early] [llength $loads] [format %.2f $load_ff] \
    [format %.2f [stub_length $net_name]] \
    [format %.4f [get_property $driver arrival_max_rise]] [format %.4f [get_property $driver arrival_min_rise]] \
    {*}[format_extremes [dict get $below $driver_name]] {*}[format_extremes [combine $branches]] $path] " "]
  set lower [get_full_name [get_cells -of_objects $driver]]
  incr level
}
close $out
file rename -force $::env(OUT).new $::env(OUT)

# SUMMARY
puts "clk_core: [dict size $sinks] sinks ($flop_count flops), latest late [format %.3f $latest_late] ns, earliest early [format %.3f $earliest_early] ns, skew [format %.3f $base_skew] ns"
puts "leaf $leaf with $leaf_count read_data flops, [llength $candidates] candidate nets up to the root buffer"
puts [format "read stage rows %.1f%% free" [expr {100 * $free_share}]]
puts [format "wrote %s in %.1f s" $::env(OUT) [expr {([clock milliseconds] - $start) / 1000.0}]]
exit 0
