source flow/settings.tcl
source flow/timing.tcl
set_thread_count $route_thread_count

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc_estimate.tcl
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set kind $::env(ECO_KIND)
set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir

proc fail {message} {
  puts "eco: $message"
  exit 1
}

if {$kind ni {metal all}} {
  fail "ECO_KIND is $kind, not metal or all"
}
# PATCH
# One line a cell, sink or dead gate, with names that may hold brackets.
set patch_cells {}
set patch_connections {}
set patch_dead {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {lappend patch_cells [lrange $words 1 end]}
    connect {lappend patch_connections [lrange $words 1 end]}
    dead {lappend patch_dead [lindex $words 1]}
    "" {}
    default {fail "cannot read the patch line: $line"}
  }
}
close $handle

# TIMING BEFORE
proc slack_figures {label} {
  extract_parasitics -ext_model_file $::extraction_rules
  set spef $::stage_dir/$label.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set slacks [clock_slack_table $::stage_dir/slack_$label.rpt]
  set setup {}
  set hold {}
  dict for {clock corners} $slacks {
    if {[dict exists $corners slow setup]} {
      lappend setup [dict get $corners slow setup]
    }
    if {[dict exists $corners fast hold]} {
      lappend hold [dict get $corners fast hold]
    }
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]
  puts [format "eco timing %-6s setup %.3f ns (slow), hold %.3f ns (fast)" $label $setup $hold]
  foreach connection $::patch_connections {
    lassign $connection inst_name pin
    set sink [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin"]
    if {$sink == ""} {
      fail "no pin $inst_name/$pin to time"
    }
    puts [format "eco timing %-6s at %s/%s: setup %.3f ns, hold %.3f ns" $label $inst_name $pin \
      [get_property $sink slack_max] [get_property $sink slack_min]]
  }

  # The spare flop that a register takes has its clock tied before the change, so its slack is only defined after.
  foreach cell $::patch_cells {
    lassign $cell cell_name master_name spare
    if {$spare == "-" || [[$::db findMaster $master_name] findMTerm SCD] == "NULL"} {
      continue
    }
    foreach pin {D SCD} {
      set sink [get_pins "[string map {[ \\[ ] \\]} $spare]/$pin"]
      puts "eco timing $label at $spare/$pin ($cell_name): setup [get_property $sink slack_max] ns,\
        hold [get_property $sink slack_min] ns"
    }
    report_checks -through [get_pins $spare/D] -path_delay min_max -format full_clock_expanded \
      > $::stage_dir/flop_$label.rpt
    report_checks -to [get_pins $spare/SCD] -path_delay min -format full_clock_expanded \
      >> $::stage_dir/flop_$label.rpt
  }
  return [list $setup $hold]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [slack_figures before]

# EDITS
# Every net that gains or loses a pin is rerouted.
global_route -start_incremental
set touched [dict create]

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    if {![string match eco_net_* $name]} {
      fail "no net $name in the base"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc move_pin {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect $net
}

# PATCH CELLS
# Metal only: each patch cell takes over its spare, whose inputs leave the
# island's tie nets. All layers: each patch cell is a new instance.
set new_cells {}
foreach cell $patch_cells {
  set pins [lassign $cell cell_name master_name spare]
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    fail "no master $master_name"
  }
  if {$kind == "metal"} {
    if {$spare == "-"} {
      fail "$cell_name has no spare"
    }
    set inst [$block findInst $spare]
    if {$inst == "NULL" || [[$inst getMaster] getName] != $master_name} {
      fail "spare $spare is missing or not a $master_name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        fail "spare $spare is in use"
      }
    }
  } else {
    set inst [odb::dbInst_create $block $master $cell_name]
    lappend new_cells $inst
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      fail "$master_name has no pin $pin"
    }
    move_pin $iterm [patch_net $net_name]
  }
  $inst setDoNotTouch 1
  puts [format "eco cell %-10s %-18s %s" $cell_name $master_name [$inst getName]]
}

# SINKS
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  move_pin $iterm [patch_net $net_name]
  puts "eco sink $inst_name/$pin on $net_name"
}

# DEAD GATES
# Metal only leaves them in place, their outputs unloaded. All layers removes them.
foreach name $patch_dead {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fail "no dead gate $name"
  }
  if {$kind == "all"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "eco dead gates: [llength $patch_dead] ([expr {$kind == "all" ? "removed" : "left in place"}])"

# NEW CELLS IN THE FILL
# Each new cell takes the run of fill cells nearest to the pins that it
# connects to, so that no other cell moves. Fill goes back into what is left.
if {$kind == "all"} {
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      dict set fillers [$inst getLocation] $inst
    }
  }
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst && [[$other getInst] isPlaced]} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      fail "[$inst getName] connects to no placed cell"
    }
    set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    dict for {location filler} $fillers {
      lassign $location x y
      lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y]
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      set run {}
      set reach $x
      while {$reach - $x < $width && [dict exists $fillers [list $reach $y]]} {
        set filler [dict get $fillers [list $reach $y]]
        lappend run $filler
        set reach [expr {$reach + [[$filler getMaster] getWidth]}]
      }
      if {$reach - $x >= $width} {
        set best [list $distance $x $y [[lindex $run 0] getOrient] $run]
        break
      }
    }
    if {$best == ""} {
      fail "no room in the fill for [$inst getName]"
    }
    lassign $best distance x y orient run
    foreach filler $run {
      set fillers [dict remove $fillers [$filler getLocation]]
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco place %s at %.2f %.2f, %.0f um from its pins' centre" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  }
  filler_placement $fill_cells
  check_placement
}
global_connect

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets to reroute: [dict size $touched]"
global_route -end_incremental
detailed_route \
  -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco antenna violations: $antenna_count"

# BASE LAYERS
# A metal-only change adds, moves and removes no cell.
set added 0
set removed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] != $master || [$inst getLocation] != $location || [$inst getOrient] != $orient} {
    incr moved
  }
}
dict for {name cell} $base_cells {
  if {[$block findInst $name] == "NULL"} {
    incr removed
  }
}
puts "eco cells: $added added, $removed removed, $moved moved or resized"
if {$kind == "metal" && $added + $removed + $moved > 0} {
  fail "a metal-only change altered the base layers"
}

# DESIGN FILES
write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
write_verilog \
  -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters {*}$fill_cells] \
  $stage_dir/dcu.v
set manifest [open $stage_dir/gds_inputs.json w]
puts $manifest [format {{"lef": ["%s"], "gds": ["%s"], "map": "%s"}} \
  [join $lef_files {", "}] [join $gds_files {", "}] $gds_layer_map]
close $manifest

# TIMING AFTER
set after [slack_figures after]
set report [open $stage_dir/eco.rpt w]
puts $report "kind $kind"
puts $report "cells [llength $patch_cells]"
puts $report "nets_rerouted [dict size $touched]"
puts $report [format "setup_before %.3f\nsetup_after %.3f\nhold_before %.3f\nhold_after %.3f" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
close $report
puts "eco: done"
