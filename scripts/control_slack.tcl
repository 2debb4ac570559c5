source flow/settings.tcl
set_thread_count 4

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
foreach name {DESIGN SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: set $name to an existing file"
    exit 1
  }
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CONTROL REGISTERS
# The units of the spare cells' mix, without the predictors' multipliers.
set slacks {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  set control 0
  foreach prefix $spare_control_units {
    if {[string match $prefix* $name]} {
      set control 1
    }
  }
  foreach prefix $spare_control_excluded {
    if {[string match $prefix* $name]} {
      set control 0
    }
  }
  set pin [get_pins -quiet $name/D]
  if {!$control || $pin == "" || ![string match *df* [get_property $inst ref_name]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "FAIL: no setup slack at $name/D"
    exit 1
  }
  lappend slacks $slack
}
if {[llength $slacks] == 0} {
  puts "FAIL: no control registers"
  exit 1
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
puts [format "control registers: %d, setup slack worst %.3f ns, 1%% %.3f ns, 10%% %.3f ns, median %.3f ns" \
  $count [lindex $slacks 0] [lindex $slacks [expr {$count / 100}]] [lindex $slacks [expr {$count / 10}]] \
  [lindex $slacks [expr {$count / 2}]]]
