source flow/settings.tcl
set_thread_count $thread_count
set views_dir $::env(VIEWS_DIR)

proc stop {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

foreach lib $liberty_files {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}

# NETLIST WITH SUPPLIES
# It must link and hold every instance of the final DEF, the cells without
# logic included, with the four supply nets.
if {$::env(STEP) == "power"} {
  set handle [open $::env(VIEWS_LAYOUT)/final/dcu.def]
  regexp -line {^COMPONENTS (\d+) ;} [read $handle] -> database_count
  close $handle
  if {![info exists database_count]} {
    stop "no COMPONENTS count in the final DEF"
  }
  if {[catch {read_verilog $views_dir/dcu_pwr.v; link_design dcu} message]} {
    stop "dcu_pwr.v does not link: $message"
  }
  set netlist_count [llength [get_cells *]]
  foreach supply {VDD VSS IOVDD IOVSS} {
    if {[get_nets -quiet $supply] == ""} {
      stop "dcu_pwr.v has no net $supply"
    }
  }
  if {$netlist_count != $database_count} {
    stop "dcu_pwr.v holds $netlist_count instances, the final DEF $database_count"
  }
  puts "VIEWS PASS dcu_pwr.v: $netlist_count instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS"
  exit 0
}

# WRITTEN CONSTRAINTS
# Each written SDC, shift and function at both grades, is timed flat on the
# plain netlist with the slow corner's SPEF. Every command must be taken and
# every path met.
if {$::env(STEP) != "mode"} {
  stop "unknown STEP $::env(STEP)"
}
set mode $::env(MODE)
read_verilog $views_dir/dcu.v
link_design dcu
read_spef $views_dir/dcu_slow_1p08V_125C.spef
if {[catch {read_sdc -echo $views_dir/dcu_$mode.sdc} message]} {
  stop "dcu_$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
# One path for each path group, and the worst of them, since the first group
# alone can be the reset recovery group.
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {$paths == ""} {
    stop "mode $mode times no path ($delay)"
  }
  set slack ""
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$slack == "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  puts [format "mode %s, slow corner, worst %s slack %.3f ns" $mode [expr {$delay == "max" ? "setup" : "hold"}] $slack]
  if {$slack < 0} {
    stop "mode $mode misses [expr {$delay == "max" ? "setup" : "hold"}] on the handed-off views"
  }
}
puts "VIEWS PASS dcu_$mode.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef"
exit 0
