source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

read_liberty [lindex $liberty_files 0]
read_verilog tests/timing/pin_uncertainty.v
link_design pin_uncertainty
create_clock -name clk_core -period 2.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_input_delay 0.5 -clock clk_core [get_ports {d enable}]
set_output_delay 0.5 -clock clk_core [get_ports {q r}]

proc slack_at {pin} {
  get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack
}

proc expect {what value expected} {
  if {abs($value - $expected) > 0.0005} {
    fail [format "%s: %.4f ns, expected %.4f ns" $what $value $expected]
  }
  puts [format "%-58s %.4f ns" $what $value]
}

set base [slack_at capture/D]
set gated_base [slack_at gated/D]

# REPLACES THE CLOCK'S
set_clock_uncertainty -setup 0.0 [get_pins capture/CLK]
expect "capture pin at 0.0 gives back the clock's 0.2" [slack_at capture/D] [expr {$base + 0.2}]
set_clock_uncertainty -setup 0.55 [get_pins capture/CLK]
expect "capture pin at 0.55 costs 0.35 over the clock's" [slack_at capture/D] [expr {$base - 0.35}]

# SHOWN IN THE REPORT
set report [file join [pwd] build/pin_uncertainty.rpt]
file mkdir [file dirname $report]
sta::redirect_file_begin $report
report_checks -path_delay max -to [get_pins capture/D]
sta::redirect_file_end
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp -line {^\s*-0\.55\s+\S+\s+clock uncertainty} $text]} {
  fail "report_checks shows no 0.55 ns clock uncertainty ($report)"
}
puts "report_checks shows the 0.55 ns uncertainty"
unset_clock_uncertainty -setup [get_pins capture/CLK]
expect "unset gives the clock's own back" [slack_at capture/D] $base

# LAUNCH SIDE
set_clock_uncertainty -setup 0.55 [get_pins launch/CLK]
expect "launch pin at 0.55 leaves the capture slack" [slack_at capture/D] $base
unset_clock_uncertainty -setup [get_pins launch/CLK]

# CLOCK GATE
# A clock gate's own clock pin passes its uncertainty to the flops behind it.
set_clock_uncertainty -setup 0.55 [get_pins gate/CLK]
expect "clock gate pin at 0.55 reaches the gated flop" [slack_at gated/D] [expr {$gated_base - 0.35}]
puts "pin uncertainty: pass"
