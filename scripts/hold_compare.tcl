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
  return $file
}

# ENDPOINTS
# One line per endpoint and check: check, mode, endpoint, class, slack in ns,
# startpoint. The class goes by the endpoint's pin and the check's role.
proc endpoint_class {end pin} {
  if {[$end check_role] == "removal"} {
    return reset
  }
  if {[$pin is_top_level_port]} {
    return other
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $::sram_masters} {
    return sram
  }
  set pin_name [get_property $pin lib_pin_name]
  if {$pin_name == "SCD" || ($master == $::lockup_latch_master && $pin_name == "D")} {
    return scan
  }
  return other
}

proc write_endpoints {out check mode scene} {
  set delay [expr {$check == "setup" ? "max" : "min"}]
  set count 0
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    puts $out [join [list $check $mode [get_full_name $pin] [endpoint_class $end $pin] \
      [format %.4f $slack] [get_full_name [get_property $end startpoint]]] \t]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  if {$count == 0} {
    stop "no $check endpoints in scene $scene"
  }
  puts "$check $mode: $count endpoints"
  return $worst
}

proc compare_worst {name reported timed} {
  set verdict [expr {abs($timed - $reported) <= 0.002 ? "PASS" : "FAIL"}]
  puts [format "worst hold %-14s report %7.4f ns, this view %7.4f ns  %s" $name $reported $timed $verdict]
  return [expr {$verdict == "FAIL"}]
}

set view [required HOLD_VIEW]
set out_dir [required HOLD_DIR]
file mkdir $out_dir
set sdc [required_file SDC]
set shift_sdc [required_file SHIFT_SDC]

# STAGE'S OWN FIGURE
# The view must give the worst fast hold slack of the stage's own slack report
# within 2 ps.
proc check_stage_report {view report worst} {
  if {![file isfile $report]} {
    stop "no stage report $report"
  }
  set reported {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\S+\s+fast\s+hold\s+(\S+)} $line -> slack]} {
      if {![string is double -strict $slack]} {
        stop "$report: cannot read line '$line'"
      }
      lappend reported $slack
    }
  }
  close $stream
  if {$reported == {}} {
    stop "no fast hold line in $report"
  }
  if {[compare_worst "$view func" [tcl::mathfunc::min {*}$reported] $worst]} {
    stop "the $view view does not reproduce the stage's worst hold slack"
  }
}

proc write_flow_endpoints {file} {
  set out [open $file w]
  set worst [write_endpoints $out hold func fast]
  write_endpoints $out hold shift shift_fast
  write_endpoints $out setup func slow
  close $out
  return $worst
}

proc file_hash {file} {
  lindex [exec sha256sum $file] 0
}

# GLOBAL ROUTE VIEW
# The stage is run again from the clock tree stage's database, in a folder of
# its own, and the design is timed where the stage wrote its reports. A new
# session on the saved routes reads other capacitances than the estimate at the
# end of the stage's repair session, and moved hold by up to 30 ps at an
# endpoint of release_f92aee0. Every input must hash as the stage recorded it,
# and the replay must write the stage's DEF again.
if {$view == "grt"} {
  set database [file normalize [required_file GRT_DB]]
  set grt_dir [file dirname $database]
  set layout_dir [file dirname $grt_dir]
  set stage_def [file rootname $database].def
  if {![file isfile $stage_def]} {
    stop "no stage DEF $stage_def"
  }
  set inputs $grt_dir/inputs.sha256
  if {![file isfile $inputs]} {
    stop "no input hashes $inputs"
  }

  set stream [open $inputs]
  set recorded [split [string trim [read $stream]] \n]
  close $stream
  if {[lsearch -regexp $recorded {\sflow/grt\.tcl$}] < 0} {
    stop "$inputs names no flow/grt.tcl: $database is not the grt stage's database"
  }
  set checked 0
  foreach line $recorded {
    if {![regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> hash name]} {
      stop "$inputs: cannot read line '$line'"
    }
    set file $name
    if {[string match build/dcu/* $name]} {
      set file $layout_dir/[string range $name [string length build/dcu/] end]
    }
    if {![file isfile $file]} {
      stop "no file $file, an input of the grt stage"
    }
    if {[file_hash $file] != $hash} {
      stop "$file differs from the $name that the grt stage ran on (hash in $inputs)"
    }
    incr checked
  }
  foreach constraint [list $sdc $shift_sdc] {
    if {[lsearch -regexp $recorded "\\s[string map {. \\.} $constraint]\$"] < 0} {
      stop "$constraint is not among the constraints that the grt stage ran on ($inputs)"
    }
  }
  puts "grt stage inputs: $checked files as recorded in $inputs"

  # REPLAY
  # Only the clock tree stage's folder is linked. The replay writes its own
  # grt folder, which must never be the layout's.
  set out_dir [file normalize $out_dir]
  set replay_dir $out_dir/grt_replay
  file delete -force $replay_dir
  file mkdir $replay_dir/build/dcu
  file link -symbolic $replay_dir/build/dcu/cts $layout_dir/cts
  file link -symbolic $replay_dir/flow [file normalize flow]
  set ::env(SDC) [file normalize $sdc]
  set ::env(SHIFT_SDC) [file normalize $shift_sdc]
  set ::env(SCAN_EN_FREE) 1
  set work_dir [pwd]
  cd $replay_dir
  source flow/grt.tcl
  cd $work_dir

  set replay_def $replay_dir/build/dcu/grt/dcu.def
  if {![file isfile $replay_def] || [file_hash $replay_def] != [file_hash $stage_def]} {
    stop "the replay did not write the stage's DEF again: $replay_def differs from $stage_def"
  }
  puts "replayed grt stage: DEF equal to $stage_def"
  file delete $replay_dir/build/dcu/grt/dcu.odb

  set worst [write_flow_endpoints $out_dir/grt.tsv]
  check_stage_report grt $grt_dir/slack.rpt $worst
  exit 0
}

# FINAL VIEW
# As the final stage, with SCAN_EN_FREE=1 and the slow and fast corners in
# function mode on the stage's own extraction of each corner, and with the
# shift scenes of the global route stage added.
if {$view == "final"} {
  set database [required_file FINAL_DB]
  set ::env(SCAN_EN_FREE) 1

  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  read_db $database
  set_mode func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source flow/rc_estimate.tcl

  set final_dir [file dirname $database]
  foreach corner {slow fast} {
    if {![file isfile $final_dir/$corner.spef]} {
      stop "no $corner SPEF of the final stage in $final_dir"
    }
  }
  read_spef -corner slow $final_dir/slow.spef
  read_spef -corner fast $final_dir/fast.spef
  read_spef -name slow_rc $final_dir/slow.spef
  read_spef -name fast_rc $final_dir/fast.spef

  read_sdc -mode shift $shift_sdc
  define_scene shift_slow -mode shift -liberty $liberty_files -spef slow_rc
  define_scene shift_fast -mode shift -liberty $fast_liberty_files -spef fast_rc
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func

  set worst [write_flow_endpoints $out_dir/final.tsv]
  check_stage_report final [file dirname $database]/slack.rpt $worst
  exit 0
}

if {$view != "signoff"} {
  stop "HOLD_VIEW is $view, not grt, final or signoff"
}

# SIGN-OFF VIEW
# The final netlist is linked from Liberty alone and timed at the fast corner
# on sign-off's extraction, with the SDC as sign-off reads it (scan_en held low
# in function mode).
set netlist [required_file FINAL_NETLIST]
set spef [required_file SIGNOFF_SPEF]
set signoff_timing [required SIGNOFF_TIMING]
set ::env(SCAN_EN_FREE) 0

foreach lib $fast_liberty_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
set_mode func
define_scene fast -mode func -liberty $fast_liberty_files
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
define_scene shift_fast -mode shift -liberty $fast_liberty_files
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
read_spef $spef

set out [open $out_dir/signoff.tsv w]
write_endpoints $out hold func fast
write_endpoints $out hold shift shift_fast
close $out

# TABLE
# Slacks by mode and endpoint. An endpoint that one view does not time is
# left out of that view's differences.
proc read_view {file} {
  if {![file isfile $file]} {
    stop "no endpoint file $file: run the grt and final views first"
  }
  set slacks [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    lassign $fields check mode endpoint class slack
    if {[llength $fields] != 6 || ![string is double -strict $slack]} {
      stop "$file: cannot read line '$line'"
    }
    set key [list $check $mode $endpoint]
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 1]} {
      dict set slacks $key [list $class $slack]
    }
  }
  close $stream
  return $slacks
}
set flow_grt [read_view $out_dir/grt.tsv]
set flow_final [read_view $out_dir/final.tsv]
set signoff [read_view $out_dir/signoff.tsv]

proc slack_of {slacks key} {
  if {[dict exists $slacks $key]} {
    return [lindex [dict get $slacks $key] 1]
  }
  return ""
}

proc difference {to from} {
  if {$to == "" || $from == ""} {
    return ""
  }
  return [format %.4f [expr {$to - $from}]]
}

set table [open $out_dir/hold_compare.tsv w]
puts $table [join {mode endpoint class slack_grt slack_final slack_signoff signoff_minus_grt signoff_minus_final setup_grt} \t]
dict for {key value} $signoff {
  lassign $key check mode endpoint
  lassign $value class slack
  set grt [slack_of $flow_grt $key]
  set final [slack_of $flow_final $key]
  set setup [slack_of $flow_grt [list setup func $endpoint]]
  puts $table [join [list $mode $endpoint $class $grt $final $slack \
    [difference $slack $grt] [difference $slack $final] $setup] \t]
  lappend rows [list $mode $endpoint $class $grt $final $slack $setup]
}
close $table

# SIGN-OFF'S WORST HOLD
# The view must give sign-off's worst hold slack of each mode within 2 ps.
set failures 0
foreach mode {func shift} {
  set report $signoff_timing/$mode/fast_1p32V_m40C/hold.rpt
  if {![file isfile $report]} {
    stop "no sign-off report $report"
  }
  set reported {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend reported $slack
    }
  }
  close $stream
  if {$reported == {}} {
    stop "no slack line in $report"
  }
  set reported [tcl::mathfunc::min {*}$reported]
  set timed [tcl::mathfunc::min {*}[lmap row $rows {
    if {[lindex $row 0] != $mode} continue
    lindex $row 5
  }]]
  incr failures [compare_worst "sign-off $mode" $reported $timed]
}

# DIFFERENCES BY CLASS
# Over the endpoints under 0.3 ns at sign-off: the worst (least) and the 5th
# percentile of each difference, and the least sign-off slack.
proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-6s %-6s %6s %9s %9s %9s %9s %9s %9s" mode class count \
  worst_c-a p5_c-a median_c-a worst_c-b p5_c-b worst_c]
foreach mode {func shift all} {
  foreach class {scan sram reset other all} {
    set from_grt {}
    set from_final {}
    set signoff_slacks {}
    foreach row $rows {
      lassign $row row_mode endpoint row_class grt final slack
      if {($mode != "all" && $row_mode != $mode) || ($class != "all" && $row_class != $class) || $slack >= 0.3} {
        continue
      }
      lappend signoff_slacks $slack
      if {$grt != ""} {
        lappend from_grt [expr {$slack - $grt}]
      }
      if {$final != ""} {
        lappend from_final [expr {$slack - $final}]
      }
    }
    if {$signoff_slacks == {}} {
      continue
    }
    puts $summary [format "%-6s %-6s %6d %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $mode $class \
      [llength $signoff_slacks] [percentile $from_grt 0] [percentile $from_grt 0.05] \
      [percentile $from_grt 0.5] [percentile $from_final 0] [percentile $from_final 0.05] \
      [percentile $signoff_slacks 0]]
  }
}

# COST OF A NEW MARGIN
# Endpoints that the global route view puts between the flow's margin and the
# proposed one get delay cells. Those with under 1 ns of setup slack at the
# slow corner can lose setup to them.
set new_hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]
set new_sram_margin [expr {[info exists ::env(SRAM_HOLD_MARGIN)] ? $::env(SRAM_HOLD_MARGIN) : $sram_hold_margin}]
puts $summary ""
puts $summary [format "margins %.3f and %.3f ns (SRAM) now, %.3f and %.3f ns proposed" \
  $hold_margin $sram_hold_margin $new_hold_margin $new_sram_margin]
foreach class {scan sram reset other} {
  set old [expr {$class == "sram" ? $sram_hold_margin : $hold_margin}]
  set new [expr {$class == "sram" ? $new_sram_margin : $new_hold_margin}]
  set endpoints [dict create]
  set critical [dict create]
  foreach row $rows {
    lassign $row mode endpoint row_class grt final slack setup
    if {$row_class != $class || $grt == "" || $grt < $old || $grt >= $new} {
      continue
    }
    dict set endpoints $endpoint 1
    if {$setup != "" && $setup < 1.0} {
      dict set critical $endpoint $setup
    }
  }
  puts $summary [format "%-6s %5d endpoints from %.3f to %.3f ns at grt, %d under 1 ns setup slack" \
    $class [dict size $endpoints] $old $new [dict size $critical]]
  dict for {endpoint setup} $critical {
    puts $summary [format "         setup %.3f ns  %s" $setup $endpoint]
  }
}
close $summary
puts [read [open $out_dir/summary.txt]]

if {$failures} {
  stop "the sign-off view does not reproduce sign-off's worst hold slack"
}
