source flow/settings.tcl
set_thread_count $route_thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/grt/dcu.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc_estimate.tcl

# DETAILED ROUTE
set stage_dir $build_dir/route
file mkdir $stage_dir
detailed_route \
  -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1

# ANTENNAS
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations after routing: $antenna_count"

write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
