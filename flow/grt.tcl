source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts/dcu.odb
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc_estimate.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow, before any database
# is written.
set stage_dir $build_dir/grt
file mkdir $stage_dir
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
clock_slack_table $stage_dir/slack_routes.rpt

# SHIFT MODE
# The first flop of each chain takes scan_in straight from its pad, and only in
# shift mode does a clock reach it through the tree. Hold repair therefore
# sees the shift scenes as well.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_setup_by_class $grt_setup_class_margins $stage_dir/setup_classes.rpt -skip_size_down
repair_hold $hold_margin $sram_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $stage_dir/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
clock_tree_table $stage_dir/clock_tree.rpt
set slacks [clock_slack_table $stage_dir/slack.rpt]
class_slack_table $stage_dir/classes.rpt $grt_setup_class_margins
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/hold.rpt
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 \
  > $stage_dir/shift_hold.rpt
report_design_area > $stage_dir/summary.rpt

# ROUTING GATE
# Detailed routing starts only from a route that is close to setup on clk_core.
set wns [dict get $slacks clk_core slow setup]
if {$wns < $route_min_wns} {
  puts "clk_core misses setup by [expr {-$wns}] ns at global route, more than [expr {-$route_min_wns}] ns"
  exit 1
}

write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
