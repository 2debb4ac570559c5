source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/pdn/dcu.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -late [expr {1.0 + $timing_derate}]
set_timing_derate -early [expr {1.0 - $timing_derate}]

# PAD-SIDE FLOPS
# The transmit flops and the rx capture flops are kept in a region beside
# their own pad, reaching rx_flop_reach or tx_flop_reach from the pad.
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

# GLOBAL PLACEMENT
# The first pass only gives the flops a place for stitching. It is not timing
# driven because that buffers and resizes, which would hide the scan_out gates.
global_placement -density $place_density -random_seed $random_seed

source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $random_seed

# REPAIR
# The scan enable and the new chain nets get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# REPORTS
file mkdir $build_dir/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/place/timing.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/*DOUT*] -group_path_count 5 \
  > $build_dir/place/sram_read.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 \
  > $build_dir/place/reg2reg.rpt
report_worst_slack -max > $build_dir/place/summary.rpt
report_tns >> $build_dir/place/summary.rpt
report_design_area >> $build_dir/place/summary.rpt
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock != ""} {
    puts [format "worst slack %-12s %8.3f" [get_name $clock] [get_property $path slack]]
  }
}

# CONGESTION
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt

write_db $build_dir/place/dcu.odb
write_def $build_dir/place/dcu.def
write_verilog -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters] $build_dir/place/dcu.v
