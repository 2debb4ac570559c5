source flow/settings.tcl
source flow/eco_settings.tcl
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(ECO_OUT)
set round $::env(ROUND)
source flow/eco_fill.tcl

# EXTRACTED PARASITICS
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

# BASE AND CHANGE
# Base cells keep their size and place, and base nets that the change did not
# touch keep their wires, so repair can only work on the change's own nets.
set base_cells [dict create]
set listing [open $stage_dir/base_cells.txt]
foreach line [split [string trim [read $listing]] \n] {
  dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $listing
set touched [dict create]
set listing [open $stage_dir/touched.txt]
foreach name [split [string trim [read $listing]] \n] {
  dict set touched $name 1
}
close $listing
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $touched [$net getName]] && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}

# The database is written with the base's own flags.
proc release_held {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
  set ::held_nets {}
  set ::held_cells {}
}


proc change_pin {pin} {
  set inst [get_property $pin instance]
  if {$inst == ""} {
    return 0
  }
  set name [get_full_name $inst]
  if {![dict exists $::base_cells $name]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net != "" && [dict exists $::touched [get_full_name $net]]}]
}

proc hold_misses {} {
  set change {}
  set base {}
  foreach path [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[change_pin $pin]} {
      lappend change $pin
    } else {
      lappend base $pin
    }
  }
  return [list [lsort -unique $change] [lsort -unique $base]]
}

proc worst {delay scenes} {
  set slack 1e3
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

lassign [hold_misses] misses base_misses
puts [format "eco round %d: %d hold misses on the change, %d on the base, worst hold %.4f ns fast, %.4f ns shift,\
  worst setup %.4f ns slow" $round [llength $misses] [llength $base_misses] [worst min fast] [worst min shift_fast] \
  [worst max slow]]
foreach pin [lrange $base_misses 0 9] {
  puts "eco round $round: base hold miss at [get_full_name $pin]"
}

# CLEAN
set setup [worst max slow]
if {[llength $misses] == 0 && $setup >= 0} {
  clock_tree_table $stage_dir/clock_tree.rpt
  set slacks [clock_slack_table $stage_dir/slack.rpt]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $stage_dir/timing.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
  report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 > $stage_dir/shift_hold.rpt
  report_design_area > $stage_dir/summary.rpt

  # New cells' own paths, the gate delay included
  set change_pins {}
  set read_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm D] == "NULL"} {
      continue
    }
    if {![dict exists $base_cells $name]} {
      lappend change_pins [get_pins $name/D]
    } elseif {[string match {u_core.u_reg_file.read_data\\\[*} $name]} {
      # Database names carry the netlist's escapes already.
      lappend read_pins [get_pins $name/D]
    }
  }
  report_checks -path_delay min_max -corner slow -to $change_pins -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/change_setup.rpt
  report_checks -path_delay max -corner slow -to $read_pins -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/read_setup.rpt

  # FILL
  filler_placement -prefix $eco_fill_prefix $fill_cells
  global_connect
  check_placement

  # CELLS AGAINST THE BASE
  set added {}
  set moved {}
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells $name]} {
      if {$master ni $fill_cells} {
        lappend added $name
        dict incr kinds $master
      }
      continue
    }
    if {[list $master {*}[$inst getLocation] [$inst getOrient]] != [dict get $base_cells $name]} {
      lappend moved $name
    }
  }
  set removed {}
  set removed_fill {}
  dict for {name entry} $base_cells {
    if {[$block findInst $name] == "NULL"} {
      if {[lindex $entry 0] in $fill_cells} {
        lappend removed_fill $name
      } else {
        lappend removed $name
      }
    }
  }
  set new_fill [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] $eco_fill_prefix*]]
  set area 0.0
  foreach name $added {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $stage_dir/eco.rpt w]
  puts $report "kind all"
  puts $report "cells_added [llength $added]"
  puts $report [format "area_added_um2 %.1f" $area]
  puts $report "cells_removed [llength $removed]"
  puts $report "cells_moved [llength $moved]"
  puts $report "fill_removed [llength $removed_fill]"
  puts $report "fill_added $new_fill"
  puts $report "repair_rounds $round"
  dict for {master count} $kinds {
    puts $report "added $master $count"
  }
  dict for {clock corners} $slacks {
    dict for {corner checks} $corners {
      dict for {check slack} $checks {
        puts $report [format "slack %s %s %s %.3f" $clock $corner $check $slack]
      }
    }
  }
  close $report
  set listing [open $stage_dir/removed_fill.txt w]
  puts $listing [join [lsort $removed_fill] \n]
  close $listing
  puts "eco cells: [llength $added] added ([format %.1f $area] um2), [llength $removed] removed,\
    [llength $moved] moved or resized, [llength $removed_fill] fill cells gave way, $new_fill fill cells added"
  if {[llength $moved] > 0 || [llength $removed] > 0} {
    puts "eco: base cells moved or removed, for example [lindex [concat $moved $removed] 0]"
    exit 1
  }
  dict for {clock corners} $slacks {
    if {[dict exists $corners slow setup] && [dict get $corners slow setup] < 0} {
      puts "eco: $clock misses setup by [expr {-[dict get $corners slow setup]}] ns on the extracted wires"
      exit 1
    }
  }

  # DESIGN FILES
  release_held
  write_db $stage_dir/dcu.odb
  write_def $stage_dir/dcu.def
  write_verilog -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters {*}$fill_cells] \
    $stage_dir/dcu.v
  set manifest [open $stage_dir/gds_inputs.json w]
  puts $manifest [format {{"lef": ["%s"], "gds": ["%s"], "map": "%s"}} \
    [join $lef_files {", "}] [join $gds_files {", "}] $gds_layer_map]
  close $manifest
  close [open $stage_dir/clean w]
  exit 0
}
if {$round >= $eco_repair_rounds} {
  puts [format "eco: after %d rounds %d hold misses are left and setup is %.3f ns" $round [llength $misses] $setup]
  exit 1
}

# SETUP AND HOLD REPAIR
# On the change's nets only: its cells are sized and its nets buffered for
# slew, load and setup, then hold is repaired and a delay cell put at each
# endpoint left. Sized cells are placed again, since they may have grown.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
if {$round == 0} {
  repair_design
}
# Setup is repaired in the first round only: later rounds would place the
# sized cells again further out each time.
if {$round == 0 && $setup < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_hold $route_hold_margin $route_sram_hold_margin
set added 0
foreach pin [lindex [hold_misses] 0] {
  insert_buffer -buffer_cell $route_hold_cell -load_pins $pin -buffer_name eco_hold_$round -net_name eco_hold_$round
  incr added
}
puts "eco round $round: $added delay cells where the repair left hold missed"

# NEW CELLS INTO THE FILL
release_held
# A sized cell leaves its sites free, so that it can take them again when it
# still fits there.
index_fill
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] || [[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  if {[$inst getPlacementStatus] == "FIRM" && [dict get $masters $name] != [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    free_sites $x $y [[$db findMaster [dict get $masters $name]] getWidth] [$inst getOrient]
  }
  if {[$inst getPlacementStatus] != "FIRM" || [dict get $masters $name] != [[$inst getMaster] getName]} {
    $inst setPlacementStatus NONE
    lappend fresh $inst
  }
}
set removed_fill {}
place_cells $fresh
set moved_nets [dict create]
foreach inst $fresh {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
      dict set moved_nets [[$iterm getNet] getName] 1
    }
  }
}
global_connect
puts "eco round $round: [llength $fresh] new cells placed, [llength $removed_fill] fill cells gave way"

# ROUTING
# The incremental session opened ahead of the repair, so that the nets that
# repair changed are routed again too. Of the rest, only the nets of cells
# placed in this round lose their wires.
foreach name [dict keys $moved_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $route_thread_count
detailed_route \
  -output_drc $stage_dir/drc_$round.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
puts "eco round $round: antenna violations after routing: [check_antennas -report_file $stage_dir/antenna_$round.rpt]"

set listing [open $stage_dir/touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
release_held
write_db $::env(REPAIR_OUT)
write_def [file rootname $::env(REPAIR_OUT)].def
