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

# OUTLINE
# The die and core were frozen with the RTL. The cell area of the current
# netlist, with every flop taken as the scan flop it becomes, only gives the
# starting utilization in that outline.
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
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "die %.0f x %.0f um, core %.2f x %.2f um, starting utilization %.3f" \
  $die_width $die_height $core_width $core_height $utilization]

# The pads of each side must fit the frozen die.
set ring_depth [expr {$sealring_offset + $bondpad_size + $pad_depth}]
foreach side {north south west east} {
  set pads_need [expr {2 * $ring_depth + [llength [set pads_$side]] * ($pad_width + $pad_gap_min)}]
  set side_length [expr {$side in {north south} ? $die_width : $die_height}]
  if {$pads_need > $side_length} {
    puts "ERROR: the $side pads need $pads_need um, the die side is $side_length um"
    exit 1
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] != "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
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

# PAD-SIDE FLOPS
# The transmit flops and the rx capture flops are kept in a region beside
# their own pad, reaching rx_flop_reach or tx_flop_reach from the pad. The
# regions are made here so that the spare islands can keep clear of them.
set core [$block getCoreArea]
set pad_regions 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flops {}
  if {[$box xMin] > [$core xMax] && [$inst findITerm c2p] != "NULL"} {
    set net [[$inst findITerm c2p] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend flops [$iterm getInst]
      }
    }
    set reach [expr {round($tx_flop_reach * $dbu) - ([$box xMin] - [$core xMax])}]
    set region_box [list [expr {[$core xMax] - $reach}] [$box yMin] [$core xMax] [$box yMax]]
  } elseif {[$box xMax] < [$core xMin] && [$inst findITerm p2c] != "NULL"} {
    set net [[$inst findITerm p2c] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getMTerm] != "NULL" \
          && [[$iterm getMTerm] getName] == "D" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend flops [$iterm getInst]
      }
    }
    set reach [expr {round($rx_flop_reach * $dbu) - ([$core xMin] - [$box xMax])}]
    set region_box [list [$core xMin] [$box yMin] [expr {[$core xMin] + $reach}] [$box yMax]]
  }
  if {[llength $flops] == 0} {
    continue
  }
  set region [odb::dbRegion_create $block "pad_region_$pad_regions"]
  odb::dbBox_create $region {*}$region_box
  foreach flop $flops {
    $region addInst $flop
  }
  incr pad_regions
}
puts "pad regions: $pad_regions"

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/dcu.odb
write_def $build_dir/floorplan/dcu.def
