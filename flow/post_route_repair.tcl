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
read_db $::env(REPAIR_DB)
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

# EXTRACTED PARASITICS
set stage_dir $build_dir/post_route
read_spef -corner slow $stage_dir/slow.spef
read_spef -corner fast $stage_dir/fast.spef
read_spef -name slow_rc $stage_dir/slow.spef
read_spef -name fast_rc $stage_dir/fast.spef

# SHIFT MODE
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $liberty_files -spef slow_rc
define_scene shift_fast -mode shift -liberty $fast_liberty_files -spef fast_rc
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

proc hold_misses {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    if {[get_property $path slack] < 0} {
      lappend pins [get_property $path endpoint]
    }
  }
  return [lsort -unique $pins]
}

proc worst {delay scenes} {
  set slack 1e3
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set round $::env(ROUND)
set misses [hold_misses]
set power_round [expr {$round == 0 && $recover_power}]
puts [format "round %d: %d hold misses, worst hold %.4f ns fast, %.4f ns shift, worst setup %.4f ns slow" $round \
  [llength $misses] [worst min fast] [worst min shift_fast] [worst max slow]]

# CLEAN
if {[llength $misses] == 0 && !$power_round} {
  clock_tree_table $stage_dir/clock_tree.rpt
  set slacks [clock_slack_table $stage_dir/slack.rpt]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/timing.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/hold.rpt
  report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 \
    > $stage_dir/shift_hold.rpt
  report_design_area > $stage_dir/summary.rpt
  dict for {clock corners} $slacks {
    if {[dict exists $corners slow setup] && [dict get $corners slow setup] < 0} {
      puts "FAIL: $clock misses setup by [expr {-[dict get $corners slow setup]}] ns on the extracted wires"
      exit 1
    }
  }
  write_db $stage_dir/dcu.odb
  write_def $stage_dir/dcu.def
  close [open $stage_dir/clean w]
  exit 0
}
if {$::env(REPAIR_LAST)} {
  puts "FAIL: [llength $misses] hold misses left in the last round, for example [get_full_name [lindex $misses 0]]"
  exit 1
}

# CELLS BEFORE
set block [ord::get_db_block]
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [inst_nets $inst]]
}

# REPAIR
# Power first, on the first round only: cells are sized down where setup
# keeps its margin. Hold is then repaired to a small margin, and endpoints
# that the repair leaves get a delay cell each.
global_route -start_incremental
# Paths that detours made slower than global route showed are repaired on the
# extracted wires in the first round, before power recovery.
if {$power_round && [worst max slow] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
if {$power_round} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
}
repair_hold $route_hold_margin $route_sram_hold_margin
set added 0
foreach pin [hold_misses] {
  if {[get_property $pin is_top_level_port]} {
    continue
  }
  insert_buffer -buffer_cell $route_hold_cell -load_pins $pin -buffer_name hold_route -net_name hold_route
  incr added
}
puts "round $round: $added delay cells where the repair left hold missed"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_$round.rpt

# WIRES TO REDO
# Nets of every cell that is new, resized or moved lose their detailed wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] == $now} {
    dict unset before $name
    continue
  }
  foreach net [inst_nets $inst] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    dict unset before $name
  }
}
dict for {name entry} $before {
  foreach net [lindex $entry 3] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "round $round: [dict size $touched] nets touched, $rerouted wires taken out"

# DETAILED ROUTE
set_thread_count $route_thread_count
detailed_route \
  -output_drc $stage_dir/drc_$round.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/antenna_$round.rpt]
puts "round $round: antenna violations after routing: $antenna_count"
write_db $::env(REPAIR_OUT)
write_def [file rootname $::env(REPAIR_OUT)].def
