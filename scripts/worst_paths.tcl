source flow/settings.tcl

foreach name {NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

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
report_worst_slack -max -digits 4

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

# WORST ENDPOINTS
# One path to each endpoint, over every path group, so that the list holds the
# worst distinct endpoints rather than many paths into one.
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set out [open $::env(OUT) w]
puts $out [join {slack_ns launch_clock capture_clock startpoint endpoint} \t]
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  puts $out [join [list [format %.4f [get_property $end slack]] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [$end target_clk]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $out
puts "PATHS [llength $ends]"
