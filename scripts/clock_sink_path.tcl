source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# DATABASE, PARASITICS AND CORNER
foreach name {DESIGN SPEF CORNER SINKS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
foreach name {DESIGN SPEF} {
  if {![file isfile $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
switch $::env(CORNER) {
  slow {set libraries $liberty_files}
  fast {set libraries $fast_liberty_files}
  default {stop "unknown corner $::env(CORNER)"}
}

foreach lib $libraries {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DESIGN)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "database $::env(DESIGN), corner $::env(CORNER), parasitics $::env(SPEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {cell} {
  lassign [[$::block findInst [get_full_name $cell]] getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Routed length of a net from the DEF's wires, 0 where it has none.
proc wire_length {net} {
  set wire [[$::block findNet [get_full_name $net]] getWire]
  if {$wire == "NULL"} {
    return 0.0
  }
  expr {double([$wire getLength]) / $::dbu}
}

# CLOCK PATH
# From the sink back to the clk_core pad, through each cell's input that
# carries clk_core (the enable of a clock gate does not).
proc clock_path {sink} {
  set path [list $sink]
  set pin $sink
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend path $driver
    set next ""
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {"clk_core" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
        set next $input
        break
      }
    }
    if {$next == ""} {
      break
    }
    lappend path $next
    set pin $next
  }
  set root [get_cells -of_objects [lindex $path end]]
  if {[get_full_name $root] != "u_pad_clk_core"} {
    stop "the clock path of [get_full_name $sink] ends at [get_full_name $root], not at the clk_core pad"
  }
  lreverse $path
}

foreach name $::env(SINKS) {
  set sink [get_pins -quiet $name]
  if {$sink == ""} {
    stop "no pin $name"
  }
  puts ""
  puts [format "sink %s, late arrival %.3f ns" $name [get_property $sink arrival_max_rise]]
  puts [format "  %-5s %-58s %-17s %15s %8s %8s %6s %9s" level pin cell "x, y um" "late ns" "step ns" fanout "wire um"]
  set level 0
  set previous 0.0
  set buffers 0
  set path_wire 0.0
  foreach pin [clock_path $sink] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    set fanout ""
    set wire ""
    if {[get_property $pin direction] == "output"} {
      incr level
      set net [get_nets -of_objects $pin]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      set length [wire_length $net]
      set wire [format %.1f $length]
      set path_wire [expr {$path_wire + $length}]
      if {[string match sg13g2_buf_* $master]} {
        incr buffers
      }
    }
    puts [format "  %-5s %-58s %-17s %15s %8.3f %+8.3f %6s %9s" $level [get_full_name $pin] $master \
      [format "%.1f, %.1f" {*}[location $cell]] $arrival [expr {$arrival - $previous}] $fanout $wire]
    set previous $arrival
  }
  puts [format "  %d buffers, %d levels, %.0f um of routed wire on the nets of the path" $buffers $level $path_wire]
}
