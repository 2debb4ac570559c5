source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set file [required $name]
  if {![file isfile $file]} {
    stop "$name: no file $file"
  }
  return [file normalize $file]
}

proc optional {name default} {
  expr {[info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $default}
}

proc file_hash {file} {
  lindex [exec sha256sum $file] 0
}

# The recorded inputs of a stage: name and hash from its inputs.sha256.
proc stage_inputs {dir} {
  set file $dir/inputs.sha256
  if {![file isfile $file]} {
    stop "no input hashes $file"
  }
  set inputs {}
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {![regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> hash name]} {
      stop "$file: cannot read line '$line'"
    }
    lappend inputs $name $hash
  }
  close $stream
  return $inputs
}

# The stage's own SDC: the one input under constraints/ that is not a shift SDC.
proc stage_sdc {inputs} {
  foreach {name hash} $inputs {
    if {[string match constraints/*.sdc $name] && ![string match constraints/shift* $name]} {
      return [list $name $hash]
    }
  }
  stop "the stage records no function-mode SDC"
}

set view [required SPEED_VIEW]
set db_dir [file normalize [required DB_DIR]]
set sdc [required_file SDC]
set out_file [required OUT]
set check [optional CHECK on]
set tolerance [optional TOLERANCE 0.002]
set path_count [optional PATH_COUNT 10]
if {$check ni {on off}} {
  stop "CHECK is $check, not on or off"
}
if {![file isdirectory $db_dir]} {
  stop "DB_DIR: no folder $db_dir"
}

# WIRE VALUES
# A stage is timed with the wire values of the checkout it ran in, the
# platform's before flow/rc_estimate.tcl existed. RC_ESTIMATE times a stage
# view with other wire values than the stage had, so no stage figure applies
# to it.
set wire_values [file normalize [optional SOURCE_ROOT .]]/flow/rc_estimate.tcl
if {![file isfile $wire_values]} {
  set wire_values $platform_dir/setRC.tcl
}
set rc_estimate [optional RC_ESTIMATE ""]
if {$rc_estimate != ""} {
  if {![file isfile $rc_estimate]} {
    stop "RC_ESTIMATE: no file $rc_estimate"
  }
  if {$check == "on"} {
    stop "RC_ESTIMATE gives other wire values than the stage's: set CHECK=off"
  }
  set wire_values [file normalize $rc_estimate]
}
file mkdir [file dirname $out_file]

# REFERENCE
# Each view must give the worst slack that its stage or sign-off reported for
# the same SDC. With another SDC no reference exists, and CHECK=off must say so.
proc check_reference {label reported timed} {
  if {$reported == ""} {
    if {$::check == "on"} {
      stop "no reference for $label with $::sdc: set CHECK=off to time without one"
    }
    set ::reference "none ($label, CHECK=off)"
    puts "reference $label: none, unchecked"
    return
  }
  set difference [expr {$timed - $reported}]
  set verdict [expr {abs($difference) <= $::tolerance ? "PASS" : "FAIL"}]
  set ::reference [format "%s %.4f ns, this view %.4f ns, %+.4f ns %s" $label $reported $timed $difference $verdict]
  puts "reference $::reference"
  if {$verdict == "FAIL"} {
    set ::reference_failed 1
  }
}
set reference_failed 0

proc sdc_is_stage_sdc {dir} {
  lassign [stage_sdc [stage_inputs $dir]] name hash
  expr {[file_hash $::sdc] == $hash}
}

proc stage_report_worst {report} {
  if {![file isfile $report]} {
    stop "no stage report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^clk_core\s+slow\s+setup\s+(\S+)} $text -> slack] || ![string is double -strict $slack]} {
    stop "$report has no clk_core slow setup line"
  }
  return $slack
}

# PLACEMENT VIEW
# As the place stage reports: slow corner only, ideal clocks, placement
# estimate, scan_en free.
if {$view == "place"} {
  set database $db_dir/dcu.odb
  if {![file isfile $database]} {
    stop "no database $database"
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_db $database
  set ::env(SCAN_EN_FREE) 1
  read_sdc $sdc
  source $wire_values
  estimate_parasitics -placement
  set path_options {}
  set reported ""
  if {[sdc_is_stage_sdc $db_dir]} {
    set log $db_dir/place.log
    if {![file isfile $log]} {
      stop "no stage log $log"
    }
    set stream [open $log]
    set lines [regexp -all -inline -line {^worst slack clk_core\s+(\S+)} [read $stream]]
    close $stream
    if {$lines == {}} {
      stop "$log has no clk_core worst slack line"
    }
    set reported [tcl::mathfunc::min {*}[lmap {line slack} $lines {set slack}]]
  }
  set reference_label "place stage"

# CLOCK TREE VIEW
# As the cts stage reports: both corners, propagated clocks, placement
# estimate.
} elseif {$view == "cts"} {
  set database $db_dir/dcu.odb
  if {![file isfile $database]} {
    stop "no database $database"
  }
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::env(SCAN_EN_FREE) 1
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $wire_values
  estimate_parasitics -placement
  set path_options {-corner slow}
  set reported ""
  if {[sdc_is_stage_sdc $db_dir]} {
    set reported [stage_report_worst $db_dir/slack.rpt]
  }
  set reference_label "cts stage"

# GLOBAL ROUTE VIEW
# A new session on the saved routes reads other capacitances than the stage's
# own estimate after its repair (runs/review_1_1.rst), so by default the stage
# is run again from the clock tree database in a scratch folder, with every
# input checked against the hash that the stage recorded, and must write the
# stage's DEF again. GRT_SESSION=new routes the saved database afresh instead,
# which is quicker and only near the stage.
} elseif {$view == "grt"} {
  set database $db_dir/dcu.odb
  set stage_def $db_dir/dcu.def
  foreach file [list $database $stage_def $db_dir/slack.rpt] {
    if {![file isfile $file]} {
      stop "no file $file"
    }
  }
  set session [optional GRT_SESSION replay]
  set layout_dir [file dirname $db_dir]
  set layout_name [file tail $layout_dir]
  set inputs [stage_inputs $db_dir]
  lassign [stage_sdc $inputs] stage_sdc_name stage_sdc_hash
  set reported ""
  if {[file_hash $sdc] == $stage_sdc_hash} {
    set reported [stage_report_worst $db_dir/slack.rpt]
  }
  set reference_label "grt stage"

  if {$session == "replay"} {
    # A new mode on the replayed session gets no estimate of its own, and
    # estimating again moves the stage's slacks by several ps.
    if {[file_hash $sdc] != $stage_sdc_hash} {
      stop "the replay times only the stage's own SDC $stage_sdc_name: use GRT_SESSION=new for $sdc"
    }
    set source_root [file normalize [optional SOURCE_ROOT .]]
    set checked 0
    foreach {name hash} $inputs {
      if {[string match build/* $name]} {
        set file $layout_dir/[join [lrange [file split $name] 2 end] /]
      } else {
        set file $source_root/$name
      }
      if {![file isfile $file]} {
        stop "no file $file, an input of the grt stage"
      }
      if {[file_hash $file] != $hash} {
        stop "$file differs from the $name that the grt stage ran on"
      }
      incr checked
    }
    if {[lsearch -exact $inputs flow/grt.tcl] < 0} {
      stop "$db_dir/inputs.sha256 names no flow/grt.tcl"
    }
    puts "grt stage inputs: $checked files as recorded"

    # REPLAY
    set replay_dir [file normalize [file dirname $out_file]]/grt_replay
    file delete -force $replay_dir
    file mkdir $replay_dir/build/$layout_name
    file link -symbolic $replay_dir/build/$layout_name/cts $layout_dir/cts
    file link -symbolic $replay_dir/flow $source_root/flow
    file link -symbolic $replay_dir/constraints $source_root/constraints
    foreach {name hash} $inputs {
      if {[string match constraints/shift* $name]} {
        set ::env(SHIFT_SDC) $name
      }
    }
    set ::env(SDC) $stage_sdc_name
    set ::env(SCAN_EN_FREE) 1
    set ::env(LAYOUT_DIR) build/$layout_name
    set work_dir [pwd]
    cd $replay_dir
    set replay_start [clock seconds]
    source flow/grt.tcl
    cd $work_dir
    set replay_def $replay_dir/build/$layout_name/grt/dcu.def
    if {![file isfile $replay_def] || [file_hash $replay_def] != [file_hash $stage_def]} {
      stop "the replay did not write the stage's DEF again: $replay_def differs from $stage_def"
    }
    puts "replayed grt stage in [expr {[clock seconds] - $replay_start}] s: DEF equal to $stage_def"
    file delete $replay_dir/build/$layout_name/grt/dcu.odb
    if {$rc_estimate != ""} {
      source $wire_values
      estimate_parasitics -global_routing
      puts "estimated again with $wire_values"
    }
    set path_options {-corner slow}

  } elseif {$session == "new"} {
    define_corners slow fast
    foreach lib $liberty_files {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_liberty_files {
      read_liberty -corner fast $lib
    }
    read_db $database
    set ::env(SCAN_EN_FREE) 1
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $wire_values
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $grt_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set path_options {-corner slow}
    set reference_label "grt stage (new session)"
  } else {
    stop "GRT_SESSION is $session, not replay or new"
  }

# SIGN-OFF VIEW
# Sign-off's own netlist and slow extraction, the SDC as sign-off reads it
# (scan_en held low), propagated clocks. DB_DIR is sign-off's run folder.
} elseif {$view == "signoff"} {
  set netlist $db_dir/layout/final.v
  set spef $db_dir/parasitics/slow_1p08V_125C.spef
  set report $db_dir/report.json
  foreach file [list $netlist $spef $report] {
    if {![file isfile $file]} {
      stop "no file $file"
    }
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design_top
  set ::env(SCAN_EN_FREE) 0
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set path_options {}

  # Sign-off's figure holds for the SDC that its slow function-mode run read.
  set reported ""
  set script $db_dir/timing/func/slow_1p08V_125C/sta.tcl
  if {![file isfile $script]} {
    stop "no sign-off timing script $script"
  }
  set stream [open $script]
  set found [regexp -line {^set ::so::sdc \[list "([^"]+)"\]$} [read $stream] -> signoff_sdc]
  close $stream
  if {!$found || ![file isfile $signoff_sdc]} {
    stop "cannot find the SDC that sign-off read, in $script"
  }
  if {[file_hash $signoff_sdc] == [file_hash $sdc]} {
    set stream [open $report]
    set found [regexp {"setup_slack_func_slow_1p08V_125C_ns":\s*(-?[0-9.eE+-]+)} [read $stream] -> reported]
    close $stream
    if {!$found || ![string is double -strict $reported]} {
      stop "$report has no setup_slack_func_slow_1p08V_125C_ns"
    }
  }
  set reference_label "sign-off func slow setup"

# ROUTED VIEW
# The route stage's layout before the repair on extracted wires, which sizes
# cells down for power wherever setup keeps its margin. SPEF is that layout's
# slow extraction as sign-off makes it (flow/extract.tcl), timed as sign-off
# times. The reference is the first round of the post-route stage, which times
# the same layout and extraction in the router.
} elseif {$view == "routed"} {
  set def $db_dir/dcu.def
  set spef [required_file SPEF]
  if {![file isfile $def]} {
    stop "no file $def"
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_def $def
  set ::env(SCAN_EN_FREE) 0
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set path_options {}
  set reported ""
  set log [file dirname $db_dir]/post_route/post_route.log
  if {[sdc_is_stage_sdc $db_dir]} {
    if {![file isfile $log]} {
      stop "no post-route log $log"
    }
    set stream [open $log]
    set found [regexp -line {^round 0: .* worst setup (\S+) ns slow} [read $stream] -> reported]
    close $stream
    if {!$found} {
      stop "$log has no worst setup of round 0"
    }
  }
  set reference_label "post-route round 0"
} else {
  stop "SPEED_VIEW is $view, not place, cts, grt, routed or signoff"
}

# ENDPOINTS
# One path to each endpoint over every path group, setup and recovery alike.
proc name_of {object} {
  expr {$object in {NULL {}} ? "none" : [get_name $object]}
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

set paths [find_timing_paths -path_delay max {*}$path_options -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no setup endpoints"
}
set rows {}
set worst_core ""
set worst_all ""
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_clock [name_of [get_property $path endpoint_clock]]
  lappend rows [list [get_full_name $end] [pin_master $end] [get_full_name $start] [pin_master $start] \
    [name_of [get_property $path startpoint_clock]] $end_clock [$path check_role] [format %.4f $slack]]
  if {$worst_all == "" || $slack < $worst_all} {
    set worst_all $slack
  }
  if {$end_clock == "clk_core" && ($worst_core == "" || $slack < $worst_core)} {
    set worst_core $slack
  }
}
if {$worst_core == ""} {
  stop "no clk_core setup endpoint"
}
puts [format "endpoints %d, worst clk_core %.4f ns, worst of all clocks %.4f ns" [llength $rows] $worst_core $worst_all]

# Sign-off's figure is the worst of every clock, the stages' that of clk_core.
set reference ""
if {$rc_estimate != ""} {
  set reported ""
  set reference_label "$reference_label with [file tail $wire_values]"
}
if {$view in {signoff routed}} {
  check_reference $reference_label $reported $worst_all
} else {
  check_reference $reference_label $reported $worst_core
}

set out [open $out_file w]
puts $out "# view $view"
puts $out "# database $db_dir"
puts $out "# sdc $sdc [file_hash $sdc]"
puts $out "# reference $reference"
puts $out [join {endpoint end_master startpoint start_master start_clock end_clock check slack_ns} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# WORST PATHS
# Every stage of the worst clk_core paths: pin, master, arrival.
set stages [open [file rootname $out_file].stages w]
puts $stages [join {rank endpoint pin master arrival_ns} \t]
set rank 0
foreach path $paths {
  if {[name_of [get_property $path endpoint_clock]] != "clk_core"} {
    continue
  }
  incr rank
  set end [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    puts $stages [join [list $rank $end [get_full_name $pin] [pin_master $pin] \
      [format %.4f [get_property $point arrival]]] \t]
  }
  if {$rank >= $path_count} {
    break
  }
}
close $stages

if {$reference_failed} {
  stop "the $view view does not give the reference's worst slack within $tolerance ns"
}
