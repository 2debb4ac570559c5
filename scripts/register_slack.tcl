source flow/settings.tcl

foreach name {NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# SLOW CORNER
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max -digits 3

# EVERY REGISTER
# A pin with no timed path reads INF. The launch slack is that of the register's outputs, the capture slack the worst
# of its data and scan inputs; clock, reset and set pins are left out.
set out [open $::env(OUT) w]
puts $out "register\tlaunch_ns\tcapture_ns"
foreach register [all_registers -cells] {
  set launch INF
  set capture INF
  foreach pin [get_pins -of_objects $register] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    if {$port in {CLK RESET_B SET_B GATE}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$direction == "output"} {
      if {$launch == "INF" || $slack < $launch} { set launch $slack }
    } elseif {$direction == "input"} {
      if {$capture == "INF" || $slack < $capture} { set capture $slack }
    }
  }
  puts $out "[get_full_name $register]\t$launch\t$capture"
}
close $out
puts "REGISTERS [llength [all_registers -cells]]"
