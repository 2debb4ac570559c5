source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# DATABASE, CONSTRAINTS, PARASITICS AND CORNER
# PARASITICS is a SPEF file, or "placement" for the flow's estimate on a stage
# database. GROUP holds one or more patterns of register names.
foreach name {DESIGN SDC PARASITICS CORNER GROUP OUT} {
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
if {$parasitics != "placement" && ![file isfile $parasitics]} {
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
if {$parasitics == "placement"} {
  source flow/rc_estimate.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT).new w]
proc say {line} {
  puts $::report $line
}
say "database $::env(DESIGN), corner $::env(CORNER), parasitics $parasitics"
say "group $::env(GROUP)"

proc place_of {inst} {
  lassign [$inst getLocation] x y
  format "%.0f, %.0f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {inst} {
  set count 0
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc drives_gate {inst} {
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == $::clock_gate_master} {
      return 1
    }
  }
  return 0
}

# CLOCK PATHS
# Each clk_core sink is followed back to the pad through buffers, inverters
# and clock gates. A path is the list of those cells from the pad's side.
proc clock_path {sink} {
  set cells {}
  set iterm [$::block findITerm $sink]
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      stop "the clock of $sink has no driver"
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] == "u_pad_clk_core"} {
      return [lreverse $cells]
    }
    lappend cells $inst
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {$master == $::clock_gate_master} {
      set iterm [$inst findITerm CLK]
    } else {
      stop "the clock path of $sink ends at [$inst getName] ($master), not at the clk_core pad"
    }
  }
}

proc in_group {name} {
  foreach pattern $::env(GROUP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] == "clk_core"} {
    lappend sinks $pin
  }
}
foreach master $sram_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin_name {A_CLK B_CLK} {
      lappend sinks {*}[get_pins -quiet [get_full_name $inst]/$pin_name]
    }
  }
}

set paths [dict create]
set kinds [dict create]
set rows [dict create]
set group_sinks {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set path [clock_path $name]
  dict set paths $name $path
  set buffers [llength [lsearch -all -glob [lmap inst $path {[$inst getMaster] getName}] sg13g2_buf_*]]
  set gated [expr {[lsearch -exact [lmap inst $path {[$inst getMaster] getName}] $clock_gate_master] >= 0}]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    set kind "SRAM clock pin"
  } elseif {[in_group $name]} {
    set kind "group"
    lappend group_sinks $pin
  } elseif {$gated} {
    set kind "behind a gate"
  } else {
    set kind "free clock"
  }
  dict set kinds $name $kind
  dict lappend rows [list $kind $buffers] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {$group_sinks == {}} {
  stop "no clk_core register matches $::env(GROUP)"
}

# SINKS BY BUFFERS FROM THE PAD
say ""
say [format "%-15s %7s %6s %15s %15s" sinks buffers count "late ns" "early ns"]
foreach kind {group "free clock" "behind a gate" "SRAM clock pin"} {
  foreach key [lsort -index 1 -integer [lsearch -all -inline -index 0 -exact [dict keys $rows] $kind]] {
    set late [lmap row [dict get $rows $key] {lindex $row 0}]
    set early [lmap row [dict get $rows $key] {lindex $row 1}]
    say [format "%-15s %7d %6d %7.3f-%-7.3f %7.3f-%-7.3f" $kind [lindex $key 1] [llength $late] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
}

# BRANCHES OF THE GROUP
# The group's registers hang below the last buffer on their path that also
# drives a clock gate (the gate branch). Each is counted under that buffer and
# under the buffer two levels below it, where its own branch starts.
proc arrival_range {pins} {
  if {$pins == {}} {
    return "-"
  }
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  format "%.3f-%.3f" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]
}

proc gate_branch {path} {
  set split 0
  for {set index 0} {$index < [llength $path]} {incr index} {
    if {[[[lindex $path $index] getMaster] getName] == $::clock_gate_master} {
      break
    }
    if {[drives_gate [lindex $path $index]]} {
      set split $index
    }
  }
  return $split
}

set gate_branches [dict create]
set branches [dict create]
foreach pin $group_sinks {
  set path [dict get $paths [get_full_name $pin]]
  set split [gate_branch $path]
  set branch [lindex $path [expr {min($split + 2, [llength $path] - 1)}]]
  dict lappend gate_branches [[lindex $path $split] getName] $pin
  dict lappend branches [$branch getName] $pin
}

say ""
say [format "%-26s %-14s %10s %7s %6s %13s %13s %13s" "gate branch" cell "x, y um" "out ns" gates \
  "gated ns" "free ns" "group ns"]
foreach name [dict keys $gate_branches] {
  set inst [$block findInst $name]
  set gated {}
  set free {}
  foreach sink $sinks {
    set path [dict get $paths [get_full_name $sink]]
    set index [lsearch -exact $path $inst]
    if {$index < 0 || [dict get $kinds [get_full_name $sink]] == "SRAM clock pin"} {
      continue
    }
    set below [lmap cell [lrange $path [expr {$index + 1}] end] {[$cell getMaster] getName}]
    if {[lsearch -exact $below $clock_gate_master] >= 0} {
      lappend gated $sink
    } else {
      lappend free $sink
    }
  }
  set gates {}
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == $clock_gate_master} {
      lappend gates [[$iterm getInst] getName]
    }
  }
  say [format "%-26s %-14s %10s %7.3f %6d %13s %13s %13s" $name [[$inst getMaster] getName] [place_of $inst] \
    [get_property [get_pins [[output_of $inst] getName]] arrival_max_rise] [llength $gates] [arrival_range $gated] \
    [arrival_range $free] [arrival_range [dict get $gate_branches $name]]]
  foreach gate [lsort $gates] {
    say "  gate $gate"
  }
}

say ""
say [format "%-26s %-14s %10s %7s %6s %6s %6s %13s" branch cell "x, y um" "out ns" loads levels group "group ns"]
foreach name [lsort -dictionary [dict keys $branches]] {
  set inst [$block findInst $name]
  set pins [dict get $branches $name]
  set path [dict get $paths [get_full_name [lindex $pins 0]]]
  set levels [expr {[llength $path] - [lsearch -exact $path $inst]}]
  say [format "%-26s %-14s %10s %7.3f %6d %6d %6d %13s" $name [[$inst getMaster] getName] [place_of $inst] \
    [get_property [get_pins [[output_of $inst] getName]] arrival_max_rise] [load_count $inst] $levels \
    [llength $pins] [arrival_range $pins]]
}

# EARLIEST REGISTER OF THE GROUP
set earliest [lindex [lsort -real -command {apply {{a b} {
  expr {[get_property $a arrival_min_rise] < [get_property $b arrival_min_rise] ? -1 : 1}
}}} $group_sinks] 0]
say ""
say "earliest [get_full_name $earliest]"
say [format "  %-5s %-44s %-16s %12s %6s %8s %8s" level cell master "x, y um" loads "late ns" "early ns"]
set level 0
foreach inst [dict get $paths [get_full_name $earliest]] {
  incr level
  set pin [get_pins [[output_of $inst] getName]]
  say [format "  %-5d %-44s %-16s %12s %6d %8.3f %8.3f" $level [$inst getName] [[$inst getMaster] getName] \
    [place_of $inst] [load_count $inst] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# EARLIEST SINKS BY GATE BRANCH
set firsts [dict create]
foreach sink $sinks {
  set name [get_full_name $sink]
  set path [dict get $paths $name]
  set branch [[lindex $path [gate_branch $path]] getName]
  set early [get_property $sink arrival_min_rise]
  if {![dict exists $firsts $branch] || $early < [lindex [dict get $firsts $branch] 0]} {
    dict set firsts $branch [list $early [get_property $sink arrival_max_rise] $name [dict get $kinds $name]]
  }
}
say ""
say [format "%-26s %8s %8s  %s" "gate branch" "early ns" "late ns" "earliest sink"]
foreach {branch first} [lrange [lsort -stride 2 -index {1 0} -real [dict get $firsts]] 0 9] {
  lassign $first early late name kind
  say [format "%-26s %8.3f %8.3f  %s (%s)" $branch $early $late $name $kind]
}

# SRAM CLOCK BUFFERS
# The clock tree stage puts delay buffers in front of each SRAM clock pin after
# the tree is built, one pin at a time. A delay buffer with a second load would
# mean that the rule moved a register too.
say ""
say [format "%-46s %6s %-26s %6s" "SRAM clock pin" delays "tree buffer above" loads]
set shared 0
foreach sink $sinks {
  set name [get_full_name $sink]
  if {[dict get $kinds $name] != "SRAM clock pin"} {
    continue
  }
  set path [dict get $paths $name]
  set index [expr {[llength $path] - 1}]
  while {$index >= 0 && [string match sram_clock_delay* [[lindex $path $index] getName]]} {
    if {[load_count [lindex $path $index]] != 1} {
      incr shared
    }
    incr index -1
  }
  set tree [lindex $path $index]
  say [format "%-46s %6d %-26s %6d" $name [expr {[llength $path] - 1 - $index}] [$tree getName] [load_count $tree]]
}
say "delay buffers with more than one load: $shared"

close $report
file rename -force $::env(OUT).new $::env(OUT)
exit 0
