source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# GLOBAL ROUTE
# The stage's database keeps no gcell usage, so its placement is routed again
# with the stage's layers and adjustments. The map is therefore the open
# router's view of that placement, not the stage's own routes.
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# GCELL USAGE
# One line a gcell of the core: its box in um, usage and capacity summed over the signal
# layers, the worst single layer's usage in percent, and the overflow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set core [$block getCoreArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] == [lindex $signal_layers 0]} {
    set inside 1
  }
  if {$inside && [$layer getType] == "ROUTING"} {
    lappend layers $layer
  }
  if {[$layer getName] == [lindex $signal_layers 1]} {
    break
  }
}

set out [open $::env(OUT)/congestion.csv w]
puts $out "x0,y0,x1,y1,usage,capacity,worst_layer_percent,overflow"
set cells {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  if {[lindex $xs $i] < [$core xMin] || [lindex $xs [expr {$i + 1}]] > [$core xMax]} {
    continue
  }
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    if {[lindex $ys $j] < [$core yMin] || [lindex $ys [expr {$j + 1}]] > [$core yMax]} {
      continue
    }
    set usage 0
    set capacity 0
    set worst 0.0
    set overflow 0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set usage [expr {$usage + $layer_usage}]
      set capacity [expr {$capacity + $layer_capacity}]
      if {$layer_capacity > 0} {
        set worst [expr {max($worst, 100.0 * $layer_usage / $layer_capacity)}]
      }
      set overflow [expr {$overflow + max(0, $layer_usage - $layer_capacity)}]
    }
    set box [lmap value [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] \
      [lindex $ys [expr {$j + 1}]]] {expr {double($value) / $dbu}}]
    puts $out [format "%.2f,%.2f,%.2f,%.2f,%.0f,%.0f,%.1f,%.0f" {*}$box $usage $capacity $worst $overflow]
    lappend cells [list {*}$box $usage $capacity $worst $overflow]
  }
}
close $out

# SRAM CHANNELS
# Channels by the spares stage's rule: facing SRAM edges closer than
# spare_channel_max, between the macros themselves, halos included.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {.u_macro ""} [$inst getName]] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }
}
set boxes [open $::env(OUT)/congestion_macros.csv w]
puts $boxes "x0,y0,x1,y1,name"
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  puts $boxes [format "%.2f,%.2f,%.2f,%.2f,%s" $x0 $y0 $x1 $y1 $name]
}
close $boxes

set report [open $::env(OUT)/congestion_channels.rpt w]
puts $report [format "%-62s %-20s %6s %7s %7s %7s %8s" channel "box (um)" gcells usage worst "over 90" overflow]
set channels 0
foreach first $macros {
  lassign $first first_name fx0 fy0 fx1 fy1
  foreach second $macros {
    lassign $second second_name sx0 sy0 sx1 sy1
    set x0 [expr {max($fx0, $sx0)}]
    set x1 [expr {min($fx1, $sx1)}]
    if {$x0 >= $x1 || $fy1 > $sy0 || $sy0 - $fy1 > $spare_channel_max} {
      continue
    }
    set count 0
    set usage 0
    set capacity 0
    set worst 0.0
    set crowded 0
    set overflow 0
    foreach cell $cells {
      lassign $cell cx0 cy0 cx1 cy1 cell_usage cell_capacity cell_worst cell_overflow
      if {$cx0 < $x0 || $cx1 > $x1 || $cy0 < $fy1 || $cy1 > $sy0} {
        continue
      }
      incr count
      set usage [expr {$usage + $cell_usage}]
      set capacity [expr {$capacity + $cell_capacity}]
      if {$cell_capacity > 0} {
        set percent [expr {100.0 * $cell_usage / $cell_capacity}]
        set worst [expr {max($worst, $percent)}]
        if {$percent > 90} {
          incr crowded
        }
      }
      set overflow [expr {$overflow + $cell_overflow}]
    }
    if {$count == 0} {
      continue
    }
    puts $report [format "%-62s %-20s %6d %6.1f%% %6.1f%% %7d %8.0f" "$first_name to $second_name" \
      [format "%.0f %.0f %.0f %.0f" $x0 $fy1 $x1 $sy0] $count [expr {100.0 * $usage / max($capacity, 1)}] \
      $worst $crowded $overflow]
    incr channels
  }
}
close $report
if {$channels == 0} {
  puts "FAIL: no SRAM channel found"
  exit 1
}
puts [exec cat $::env(OUT)/congestion_channels.rpt]
