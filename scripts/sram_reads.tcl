source flow/settings.tcl
set_thread_count 1

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# DATABASE, CONSTRAINTS, PARASITICS AND CORNER
# PARASITICS is a SPEF file, or "placement" or "global_routing" for the
# estimates of a stage database.
foreach name {DESIGN SDC CORNER PARASITICS OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
foreach name {DESIGN SDC} {
  if {![file isfile $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_routing} && ![file isfile $parasitics]} {
  stop "PARASITICS: no SPEF $parasitics"
}
switch $::env(CORNER) {
  slow {set libraries $liberty_files}
  fast {set libraries $fast_liberty_files}
  default {stop "unknown corner $::env(CORNER)"}
}

foreach lib $libraries {
  read_liberty $lib
}
if {[file extension $::env(DESIGN)] == ".odb"} {
  read_db $::env(DESIGN)
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DESIGN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$parasitics in {placement global_routing}} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set period [get_property [get_clocks clk_core] period]
puts [format "database %s, corner %s, constraints %s (clk_core %.4f ns), parasitics %s" \
  $::env(DESIGN) $::env(CORNER) $::env(SDC) $period $parasitics]

# CLOCK_CORE SINKS
set sink_late [dict create]
set sink_early [dict create]
set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $sram_masters} {
    continue
  }
  dict set register_clock [get_full_name $cell] $pin
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] == "clk_core"} {
    dict set sink_late [get_full_name $pin] [get_property $pin arrival_max_rise]
    dict set sink_early [get_full_name $pin] [get_property $pin arrival_min_rise]
  }
}

set macros {}
foreach master $sram_masters {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {$found == ""} {
    stop "no instance of $master"
  }
  foreach cell $found {
    lappend macros [get_full_name $cell]
  }
}
set macros [lsort $macros]

# Each macro port that reads is found by its DOUT fanout. Every end of that
# fanout must be the data pin of a register on clk_core.
set reads {}
foreach macro $macros {
  foreach side {A B} {
    set douts [get_pins -quiet $macro/${side}_DOUT*]
    if {$douts == ""} {
      continue
    }
    set ends [get_fanout -from $douts -endpoints_only -flat]
    if {$ends == ""} {
      continue
    }
    set registers [dict create]
    foreach end $ends {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {![dict exists $register_clock $cell] || [dict exists $registers $cell]} {
        stop "$macro/${side}_DOUT reaches [get_full_name $end], which is not the one data pin of a register"
      }
      dict set registers $cell [get_full_name $end]
    }
    set clock_pin [get_pins $macro/${side}_CLK]
    dict set sink_late [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
    dict set sink_early [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise]
    lappend reads [list $macro $side [get_full_name $clock_pin] $registers]
  }
}
if {[llength $reads] != [llength $macros]} {
  stop "[llength $reads] read ports found on [llength $macros] macros"
}

# TREE PRESENT
# Before the tree, one net carries the clock to thousands of pins and every
# arrival is that net's.
foreach read $reads {
  set net [get_nets -of_objects [get_pins [lindex $read 2]]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > $cts_cluster_size} {
    stop "no clock tree: net [get_full_name $net] drives $loads pins, [lindex $read 2] among them"
  }
}

# CLOCK_CORE TREE
# The tree is walked from the pad. At every driver pin each branch below keeps
# its latest late and earliest early sink arrival, and every sink keeps its
# chain of drivers and branches. Skew between two sinks is the late arrival of
# one less the early arrival of the other, less the late-minus-early
# difference at the driver where their paths part, as in the clock script.
set branches [dict create]
set credit [dict create]
set chains [dict create]
set visited [dict create]

proc walk {driver chain} {
  global branches credit chains visited sink_late sink_early
  set name [get_full_name $driver]
  dict set credit $name [expr {[get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]}]
  set latest -1e9
  set earliest 1e9
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {[dict exists $sink_late $load_name]} {
      set late [dict get $sink_late $load_name]
      set early [dict get $sink_early $load_name]
      dict set chains $load_name [concat $chain [list [list $name $load_name]]]
    } else {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {[dict exists $visited $cell_name] || [string match sg13g2_inv* [get_property $cell ref_name]]} {
        continue
      }
      dict set visited $cell_name 1
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1 || "clk_core" ni [lmap clock [get_property $output clocks] {get_name $clock}]} {
        continue
      }
      set below [walk [lindex $output 0] [concat $chain [list [list $name $load_name]]]]
      if {$below == {}} {
        continue
      }
      lassign $below late early
    }
    dict set branches $name $load_name [list $late $early]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  if {$latest < -1e8} {
    return {}
  }
  list $latest $earliest
}

set root [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets clk_core]]] \
  -filter "direction == output"]
if {[llength $root] != 1} {
  stop "no single pad drives the clk_core tree"
}
walk [lindex $root 0] {}
if {[dict size $chains] != [dict size $sink_late]} {
  stop "the walk from the clk_core pad reached [dict size $chains] of [dict size $sink_late] sinks"
}

# Worst skew with the given sink at the late end (or at the early end), over
# every sink on another branch of each driver in its chain.
proc sink_skew {sink end} {
  global branches credit chains sink_late sink_early
  set worst -1e9
  foreach link [dict get $chains $sink] {
    lassign $link driver branch
    dict for {other times} [dict get $branches $driver] {
      if {$other eq $branch} {
        continue
      }
      lassign $times late early
      if {$end == "late"} {
        set skew [expr {[dict get $sink_late $sink] - $early - [dict get $credit $driver]}]
      } else {
        set skew [expr {$late - [dict get $sink_early $sink] - [dict get $credit $driver]}]
      }
      set worst [expr {max($worst, $skew)}]
    }
  }
  return $worst
}

set tree_skew -1e9
dict for {driver below} $branches {
  dict for {branch times} $below {
    dict for {other other_times} $below {
      if {$other ne $branch} {
        set skew [expr {[lindex $times 0] - [lindex $other_times 1] - [dict get $credit $driver]}]
        set tree_skew [expr {max($tree_skew, $skew)}]
      }
    }
  }
}
set skew_limit 0.6
puts [format "clk_core: %d sinks, skew %.3f ns (limit %.3f)" [dict size $sink_late] $tree_skew $skew_limit]

# Manhattan distance in um from a macro pin to a cell's origin.
proc distance {pin cell} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lassign [[sta::sta_to_db_inst [get_cells $cell]] getLocation] x y
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $y}]
  expr {(abs($dx) + abs($dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# READ PATHS AND LAUNCHED PATHS
# Per register: the worst path from DOUT to its data pin, split at the DOUT pin
# into the access time (from the late arrival at the macro clock pin) and the
# wire and cells after it, and the worst setup slack at its outputs, which is
# that of the paths it launches.
set detail [open $::env(OUT).registers.tsv.new w]
puts $detail [join {macro register data_pin clock_late_ns clock_early_ns access_ns wire_ns read_slack_ns \
  launched_slack_ns} \t]
set summary [open $::env(OUT).tsv.new w]
puts $summary [join {macro registers macro_clock_late_ns macro_clock_early_ns register_early_min_ns \
  register_early_max_ns register_late_max_ns access_ns wire_ns distance_um read_slack_ns launched_slack_ns read_fails \
  fixable_alone input_slack_ns skew_register_late_ns skew_macro_early_ns delay_needed_ns launched_after_ns skew_after_ns \
  worst_read worst_launched} \t]

# A delay added in front of the read registers' clock pins takes the
# constraints' early derate in the read path and the late one in the
# launched path and in the skew.
set early_derate 0.95
set late_derate 1.05

puts ""
puts [format "%-40s %4s %6s %13s %6s %6s %5s %7s %8s %5s %6s %6s %6s %6s %8s %6s" macro regs clock registers access wire \
  um read launched fails input skewR skewM delay launched skew]
foreach read $reads {
  lassign $read macro side clock_name registers
  set clock_pin [get_pins $clock_name]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set read_worst 1e9
  set launched_worst 1e9
  set register_skew -1e9
  set fails 0
  set fixable 0
  set early_times {}
  set late_times {}
  foreach register [lsort [dict keys $registers]] {
    set data_pin [dict get $registers $register]
    set register_pin [dict get $register_clock $register]
    set late [get_property $register_pin arrival_max_rise]
    set early [get_property $register_pin arrival_min_rise]
    lappend early_times $early
    lappend late_times $late
    set path [lindex [find_timing_paths -to [get_pins $data_pin] -path_delay max] 0]
    if {$path == ""} {
      stop "no setup path to $data_pin"
    }
    set points [get_property $path points]
    set dout_arrival ""
    foreach point $points {
      if {[get_full_name [get_cells -of_objects [get_property $point pin]]] eq $macro} {
        set dout_arrival [get_property $point arrival]
        set dout_pin [get_property $point pin]
      }
    }
    if {$dout_arrival == "" || [get_full_name [get_cells -of_objects [get_property $path startpoint]]] ne $macro} {
      stop "the worst path to $data_pin does not start at $macro"
    }
    set access [expr {$dout_arrival - $clock_late}]
    set wire [expr {[get_property [lindex $points end] arrival] - $dout_arrival}]
    set slack [get_property $path slack]
    set launched 1e9
    foreach output [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
      set launched [expr {min($launched, [get_property $output slack_max])}]
    }
    if {$launched > 1e6} {
      stop "$register launches no timed path"
    }
    puts $detail [join [list $macro $register $data_pin [format %.4f $late] [format %.4f $early] [format %.4f $access] \
      [format %.4f $wire] [format %.4f $slack] [format %.4f $launched]] \t]
    if {$slack < 0} {
      incr fails
      if {$launched - $late_derate * (-$slack / $early_derate) >= 0} {
        incr fixable
      }
    }
    if {$slack < $read_worst} {
      set read_worst $slack
      set worst_access $access
      set worst_wire $wire
      set worst_register $register
      set worst_distance [distance $dout_pin $register]
    }
    set launched_worst [expr {min($launched_worst, $launched)}]
    set register_skew [expr {max($register_skew, [sink_skew [get_full_name $register_pin] late])}]
  }

  # Setup into the macro, which an earlier macro clock would spend.
  set input_slack 1e9
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack < 1e6} {
      set input_slack [expr {min($input_slack, $pin_slack)}]
    }
  }

  # The worst launched path of the group, named by its ends.
  set clock_pins [lmap register [dict keys $registers] {dict get $register_clock $register}]
  set launched_path [lindex [lsort -real -index 0 [lmap path [find_timing_paths -from $clock_pins -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] {list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]] 0]
  set macro_skew [sink_skew $clock_name early]

  # One delay for the whole group, just enough for its worst read.
  set delay [expr {max(0.0, -$read_worst) / $early_derate}]
  set launched_after [expr {$launched_worst - $late_derate * $delay}]
  set skew_after [expr {$register_skew + $late_derate * $delay}]

  set figures [list [dict size $registers] $clock_late [tcl::mathfunc::min {*}$early_times] \
    [tcl::mathfunc::max {*}$early_times] $worst_access $worst_wire $read_worst $launched_worst $input_slack \
    $register_skew $macro_skew $delay $launched_after $skew_after]
  puts $summary [join [concat $macro [lindex $figures 0] [format %.4f $clock_late] \
    [format %.4f [get_property $clock_pin arrival_min_rise]] [lmap value [lrange $figures 2 3] {format %.4f $value}] \
    [format %.4f [tcl::mathfunc::max {*}$late_times]] [lmap value [lrange $figures 4 5] {format %.4f $value}] [format %.1f $worst_distance] \
    [lmap value [lrange $figures 6 7] {format %.4f $value}] $fails $fixable \
    [lmap value [lrange $figures 8 end] {format %.4f $value}] $worst_register \
    [list "[lindex $launched_path 1] -> [lindex $launched_path 2]"]] \t]
  puts [format "%-40s %4d %6.3f %6.3f-%6.3f %6.3f %6.3f %5.0f %7.3f %8.3f %5s %6.3f %6.3f %6.3f %6.3f %8.3f %6.3f" $macro \
    {*}[lrange $figures 0 5] $worst_distance {*}[lrange $figures 6 7] $fixable/$fails {*}[lrange $figures 8 end]]
}
close $detail
close $summary
file rename -force $::env(OUT).registers.tsv.new $::env(OUT).registers.tsv
file rename -force $::env(OUT).tsv.new $::env(OUT).tsv

puts ""
puts "clock: late arrival at the macro clock pin; registers: early arrivals at the read registers"
puts "um: from the DOUT pin of the worst read to its register"
puts "fails: failing reads whose own launched path can give the delay that mends them, of all failing reads"
puts "input: worst setup slack into the macro; skewR: worst clk_core skew with a read register late, skewM: with the macro"
puts "clock pin early; delay: nominal delay before the read registers' clock pins for the worst read, and the"
puts "launched slack and skew after it"
puts "wrote $::env(OUT).tsv and $::env(OUT).registers.tsv"
