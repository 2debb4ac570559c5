# MACRO LOOKUP
# Every SRAM has all its signal pins on the bottom edge, so R0 faces them south
# and MX faces them north.
set macro_paths {
  hist_x  *u_pred_x.u_hist.u_macro
  coef_x  *u_pred_x.u_coef.u_macro
  hist_y  *u_pred_y.u_hist.u_macro
  coef_y  *u_pred_y.u_coef.u_macro
  grid_ee *u_grid_ee.u_macro
  grid_eo *u_grid_eo.u_macro
  grid_oe *u_grid_oe.u_macro
  grid_oo *u_grid_oo.u_macro
  shot_a  *u_shot_a.u_macro
  shot_b  *u_shot_b.u_macro
}
foreach {macro pattern} $macro_paths {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $macro: [llength $found] instances match $pattern"
  }
  set macro_inst($macro) [lindex $found 0]
  set master [[lindex $found 0] getMaster]
  set macro_w($macro) [expr {double([$master getWidth]) / $dbu}]
  set macro_h($macro) [expr {double([$master getHeight]) / $dbu}]
}

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# TOP BAND, PREDICTORS
# X on top and Y below it, each with hist and coef facing one channel. The
# west strip keeps room for the rx capture flops beside their pads.
set column_x $west_strip
set y [expr {$core_h - $macro_h(hist_x)}]
set macro_place(hist_x) [list $column_x $y R0]
set y [expr {$y - $predictor_channel - $macro_h(coef_x)}]
set macro_place(coef_x) [list $column_x $y MX]
set y [expr {$y - 2 * $macro_halo - $macro_h(coef_y)}]
set macro_place(coef_y) [list $column_x $y R0]
set y [expr {$y - $predictor_channel - $macro_h(hist_y)}]
set macro_place(hist_y) [list $column_x $y MX]
set predictor_bottom $y

# BOTTOM BAND, GRID BANKS AND LANES
# Two rows of banks face the lane channel between them. The gap at the west
# edge and the lane exit channel above the upper row carry the lane nets that
# go round the banks.
set east_x [expr {$core_w - $east_strip - $macro_w(grid_eo)}]
set macro_place(grid_ee) [list $grid_west_gap $south_strip MX]
set macro_place(grid_eo) [list $east_x $south_strip MX]
set y [expr {$south_strip + $macro_h(grid_ee) + $lane_channel}]
set macro_place(grid_oe) [list $grid_west_gap $y R0]
set macro_place(grid_oo) [list $east_x $y R0]
set grid_gap [expr {$east_x - $grid_west_gap - $macro_w(grid_ee)}]
if {$grid_gap < $macro_channel_min} {
  error "core too narrow: $grid_gap um between the grid banks"
}

# MIDDLE BAND, SHOT BUFFERS
# Their channel holds the word composition and runs east to the transmit pads.
# The wider gap at the east end carries the beat nets up and down to the
# transmit flops.
set shot_x [expr {$core_w - $shot_east_gap - $macro_w(shot_b)}]
set y [expr {$y + $macro_h(grid_oe) + 2 * $macro_halo + $lane_exit_channel}]
set macro_place(shot_b) [list $shot_x $y MX]
set y [expr {$y + $macro_h(shot_b) + $shot_channel}]
set macro_place(shot_a) [list $shot_x $y R0]
set shot_top [expr {$y + $macro_h(shot_a)}]

# RX CORRIDOR
# Free from the west edge to the east edge, between the shot buffers and the
# Y predictor.
set rx_corridor_bottom [expr {$shot_top + $macro_halo}]
set rx_corridor_top [expr {$predictor_bottom - $macro_halo}]
if {$rx_corridor_top - $rx_corridor_bottom < $rx_corridor_min} {
  error "core too short: rx corridor of [expr {$rx_corridor_top - $rx_corridor_bottom}] um"
}
set rx_corridor_y [expr {$core_lly + ($rx_corridor_bottom + $rx_corridor_top) / 2}]

# PLACEMENT
# Snap to the site and row grid, then keep the halo free of cells.
foreach {macro pattern} $macro_paths {
  lassign $macro_place($macro) x y orient
  set x [expr {$core_llx + floor($x / $site_width) * $site_width}]
  set y [expr {$core_lly + floor($y / $row_height) * $row_height}]
  set inst $macro_inst($macro)
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "%-8s %-40s %8.2f %8.2f %s" $macro [$inst getName] $x $y $orient]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
