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
read_db $build_dir/fill/dcu.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SPARE CELLS
# Every spare of the spares stage must still be there, of its master and in its place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_faults {}
set spare_count 0
set listing [open $build_dir/spares/spares.txt]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name master x y
  incr spare_count
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    lappend spare_faults "$name is gone"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] != $master || $inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
    lappend spare_faults "$name is now [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
close $listing
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count -1
  }
}
if {$spare_count < 0} {
  lappend spare_faults "the database holds [expr {-$spare_count}] spare cells more than listed"
}
if {[llength $spare_faults] > 0} {
  foreach fault [lrange $spare_faults 0 19] {
    puts "spare check: $fault"
  }
  exit 1
}
puts "spare checks: pass"

# DESIGN FILES
# The DEF and netlist are written before extraction, which drops the router's
# patches.
set stage_dir $build_dir/final
file mkdir $stage_dir
write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
write_verilog \
  -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters {*}$fill_cells] \
  $stage_dir/dcu.v

# GDS INPUTS
# The merge runs in KLayout, which takes the LEF, GDS and layer map from here.
set manifest [open $stage_dir/gds_inputs.json w]
puts $manifest [format {{"lef": ["%s"], "gds": ["%s"], "map": "%s"}} \
  [join $lef_files {", "}] [join $gds_files {", "}] $gds_layer_map]
close $manifest

# TIMING ON EXTRACTED WIRES
source flow/extract_corners.tcl
extract_corners $stage_dir/dcu.def $stage_dir
read_spef -corner slow $stage_dir/slow.spef
read_spef -corner fast $stage_dir/fast.spef
clock_tree_table $stage_dir/clock_tree.rpt
clock_slack_table $stage_dir/slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/hold.rpt
report_design_area > $stage_dir/summary.rpt
