source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc required_file {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
  return $::env($name)
}

set stage [required_file STAGE]
set rc_file [required_file RC]
set sdc [required_file SDC]
if {![info exists ::env(OUT)] || $::env(OUT) == ""} {
  stop "OUT is not set"
}
set out_dir $::env(OUT)
file mkdir $out_dir

# STAGE
# A stage database of the router, or a DEF with the platform's LEFs.
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
if {[file extension $stage] == ".odb"} {
  read_db $stage
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $stage
}
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_file

# ESTIMATES
estimate_parasitics -placement -spef_file $out_dir/place.spef

# A DEF holds no global routes, so they are made again as the global route
# stage makes them. A stage database keeps its own.
if {[file extension $stage] != ".odb"} {
  set_routing_layers -signal [join $signal_layers -]
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}
estimate_parasitics -global_routing -spef_file $out_dir/grt.spef

foreach view {place grt} {
  foreach corner {slow fast} {
    if {![file isfile $out_dir/${view}_$corner.spef]} {
      stop "no estimate $out_dir/${view}_$corner.spef"
    }
  }
}
puts "estimates of $stage with $rc_file in $out_dir"
