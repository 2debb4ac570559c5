source flow/settings.tcl

foreach name {NETLIST SPEF SDC BASE_PATHS OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {NETLIST SPEF SDC BASE_PATHS} {
  if {![file exists $::env($name)]} {
    puts "FAIL: no file $::env($name) ($name)"
    exit 1
  }
}
set allowed_loss 0.010   ;# ns a base endpoint may lose against the base

# CHANGED LAYOUT, SLOW CORNER
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# BASE ENDPOINTS
# The base's worst setup endpoints (scripts/worst_paths.tcl on the base) keep
# their slack within the allowed loss.
set out [open $::env(OUT) w]
puts $out [join {endpoint base_ns changed_ns change_ns verdict} \t]
set listing [open $::env(BASE_PATHS)]
set header [gets $listing]
if {[lindex [split $header \t] 0] != "slack_ns"} {
  puts "FAIL: $::env(BASE_PATHS) is no table of worst paths"
  exit 1
}
set failures 0
set count 0
while {[gets $listing line] >= 0} {
  lassign [split $line \t] base_slack launch capture start end
  set pin [get_pins -quiet $end]
  if {$pin == ""} {
    set pin [get_ports -quiet $end]
  }
  if {$pin == ""} {
    puts "FAIL: base endpoint $end is not in the changed netlist"
    exit 1
  }
  set slack [get_property $pin slack_max]
  set change [expr {$slack - $base_slack}]
  set verdict [expr {$change >= -$allowed_loss ? "pass" : "FAIL"}]
  if {$verdict == "FAIL"} {
    incr failures
  }
  incr count
  puts $out [join [list $end $base_slack [format %.4f $slack] [format %+.4f $change] $verdict] \t]
  puts [format "base endpoint %-70s base %+.3f changed %+.3f (%+.3f ns) %s" $end $base_slack $slack $change $verdict]
}
close $listing
if {$count == 0} {
  puts "FAIL: $::env(BASE_PATHS) lists no endpoint"
  exit 1
}

# THE CHANGE'S OWN PATHS
# Into the counter and its registers, and from the count into the read stage,
# with the gate's delay in the clock paths.
set change_pins [get_pins -quiet {u_core.u_reg_file.u_shot_count.*/D}]
set read_pins [get_pins -quiet {u_core.u_reg_file.read_data*/D}]
if {$change_pins == "" || $read_pins == ""} {
  puts "FAIL: the change's registers or the read stage are not in the netlist"
  exit 1
}
foreach {label pins} [list counter $change_pins read_stage $read_pins] {
  set worst 1e3
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "change paths %-10s setup %+.3f ns" $label $worst]
  puts $out [join [list "change:$label" - [format %.4f $worst] - [expr {$worst >= 0 ? "pass" : "FAIL"}]] \t]
  if {$worst < 0} {
    incr failures
  }
  report_checks -path_delay max -to $pins -format full_clock_expanded >> [file rootname $::env(OUT)]_$label.rpt
}
close $out
if {$failures > 0} {
  puts "FAIL: $failures of the change's targets missed"
  exit 1
}
puts "PASS: $count base endpoints within [format %.0f [expr {$allowed_loss * 1000}]] ps, the change's paths met"
