source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Every flop becomes a scan flop later, so the core is sized for the scan netlist.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set swap [lsearch -exact $scan_swap [$master getName]]
    if {$swap >= 0 && $swap % 2 == 0} {
      set scan_master [$db findMaster [lindex $scan_swap [expr {$swap + 1}]]]
      set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
      incr flop_count
    }
  }
}
puts [format "cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_growth $flop_count $macro_area]

# CORE OUTLINE
foreach lib [$db getLibs] {
  if {[$lib findSite $site] != "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# DIE OUTLINE
# The die is the larger of the core with its margins and the side that the pads need.
set ring_depth [expr {$sealring_offset + $bondpad_size + $pad_depth}]
set core_margin [expr {$ring_depth + $core_to_pads}]
foreach side {north south west east} {
  set pads_need($side) [expr {2 * $ring_depth + [llength [set pads_$side]] * ($pad_width + $pad_gap_min)}]
}
set die_width [expr {max($core_width + 2 * $core_margin, $pads_need(north), $pads_need(south))}]
set die_height [expr {max($core_height + 2 * $core_margin, $pads_need(west), $pads_need(east))}]
set die_width [expr {2 * ceil($die_width / 2.0)}]
set die_height [expr {2 * ceil($die_height / 2.0)}]
puts [format "die %.0f x %.0f um" $die_width $die_height]

set core_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_height - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS AND PADS
source flow/macros.tcl
source flow/pads.tcl

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/dcu.odb
write_def $build_dir/floorplan/dcu.def
