source flow/settings.tcl
set_thread_count 4

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC CORNER PINS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
foreach name {NETLIST SPEF SDC} {
  if {![file isfile $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}

# ONE CORNER
# Setup at the slow corner, hold at the fast one, each in a session of its own
# with sign-off's extraction, so that no corner's delays leak into the other.
set corner $::env(CORNER)
switch -- $corner {
  slow {set libraries $liberty_files; set check setup}
  fast {set libraries $fast_liberty_files; set check hold}
  default {stop "CORNER is $corner, not slow or fast"}
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PINS
# A pin with no timed path reads INF, as a spare flop with a tied clock does.
set property [expr {$check == "setup" ? "slack_max" : "slack_min"}]
foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    puts [format "%-6s %-8s %-60s no such pin" $corner $check $name]
    continue
  }
  set slack [get_property $pin $property]
  if {[string is double -strict $slack]} {
    set slack [format %.3f $slack]
  }
  puts [format "%-6s %-8s %-60s %s" $corner $check $name $slack]
}
