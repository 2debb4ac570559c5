source flow/settings.tcl
set_thread_count 4

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc shown {value pattern} {
  if {$value == ""} {
    return -
  }
  format $pattern $value
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# INPUTS
foreach name {DESIGN OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN)
set out_dir $::env(OUT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set slack_loss [expr {[info exists ::env(SLACK_LOSS)] ? $::env(SLACK_LOSS) : 0.0}]
set extra_islands [expr {[info exists ::env(EXTRA_ISLANDS)] ? $::env(EXTRA_ISLANDS) : ""}]
if {![file exists $design]} {
  stop "no database $design"
}
if {$spef != "" && ![file exists $spef]} {
  stop "no parasitics $spef"
}
if {![string is double -strict $slack_loss]} {
  stop "SLACK_LOSS $slack_loss is not a number"
}
if {[llength $extra_islands] % 2} {
  stop "EXTRA_ISLANDS takes x y pairs in um"
}
file mkdir $out_dir

# Fix cost: one spare gate, and two new nets of the island's distance each.
set gate_cost 0.29                   ;# ns, sg13g2_nand2_1 at the slow corner
set wire_cost 0.00075                ;# ns per um of net driven by an x1 gate
set near_limit [expr {$spare_pitch / 2.0}]

# DATABASE
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
if {[string match *.def $design]} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  stop "$design holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ISLANDS
# Placed as the spare check places them: the lower left of an island's cells,
# then half the island's width in and one and a half rows up.
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set island [scan $island %d]
  lassign [$inst getLocation] x y
  if {[info exists origin($island)]} {
    lassign $origin($island) x0 y0
    set x [expr {min($x, $x0)}]
    set y [expr {min($y, $y0)}]
  }
  set origin($island) [list $x $y]
}
set islands [lsort -integer [array names origin]]
if {[llength $islands] == 0} {
  stop "no spare islands in $design"
}
set centres {}
foreach island $islands {
  lassign $origin($island) x y
  lappend centres [list $island [expr {$x + round($spare_island_width * $dbu) / 2}] \
    [expr {$y + $row_height * 3 / 2}]]
}

# A what-if island is given by its centre in um.
set extra_index 0
foreach {x y} $extra_islands {
  lappend centres [list [format "new%d" $extra_index] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  incr extra_index
}

proc nearest_island {x y} {
  set nearest ""
  foreach centre $::centres {
    lassign $centre island cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest == "" || $distance < [lindex $nearest 1]} {
      set nearest [list $island $distance]
    }
  }
  return $nearest
}

# CONTROL REGISTERS
# The spare check's own selection, unit by unit of spare_control_units.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master getType] != "CORE" || ![string match *df* [$master getName]] \
      || [string match spare_* $name]} {
    continue
  }
  set unit ""
  foreach prefix $spare_control_units {
    if {[string match $prefix* $name]} {
      set unit $prefix
    }
  }
  foreach prefix $spare_control_excluded {
    if {[string match $prefix* $name]} {
      set unit ""
    }
  }
  if {$unit == ""} {
    continue
  }
  set rest [string range $name [string length $unit] end]
  set bus [regsub {\$_.*$} [regsub -all {\\?\[[0-9]+\\?\]} $rest ""] ""]
  set unit [string trimright [string range $unit [string length u_core.] end] .]
  lassign [$inst getLocation] x y
  lassign [nearest_island $x $y] island distance
  lappend registers [list $name $unit $bus [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $island \
    [expr {double($distance) / $dbu}]]
}
if {[llength $registers] == 0} {
  stop "no control registers in $design"
}

# SETUP SLACK
# Sign-off's parasitics at the slow corner, clocks propagated as built.
set slacks {}
if {$spef != ""} {
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  foreach register $registers {
    set name [lindex $register 0]
    set pin [get_pins -quiet $name/D]
    if {$pin == ""} {
      stop "$name has no D pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      stop "no setup slack at $name/D"
    }
    lappend slacks [expr {$slack - $slack_loss}]
  }
}

# EVERY CONTROL REGISTER
# Late means a slack below the cost of a fix from the nearest island.
set table [open $out_dir/registers.tsv w]
puts $table "register\tunit\tbus\tx_um\ty_um\tisland\tdistance_um\tslack_ns\tcost_ns\tmargin_ns"
set groups [dict create]
set index 0
foreach register $registers {
  lassign $register name unit bus x y island distance
  set cost [expr {$gate_cost + 2 * $distance * $wire_cost}]
  set slack [lindex $slacks $index]
  set margin [expr {$slack == "" ? "" : $slack - $cost}]
  puts $table [join [list $name $unit $bus [format %.1f $x] [format %.1f $y] $island [format %.1f $distance] \
    [shown $slack %.3f] [format %.3f $cost] [shown $margin %.3f]] \t]
  set far [expr {$distance > $near_limit}]
  set late [expr {$slack != "" && $slack < $cost}]
  set keys [list [list unit $unit] [list unit all]]
  if {$far} {
    lappend keys [list bus "$unit.$bus"]
  }
  foreach key $keys {
    dict update groups $key group {
      dict incr group count
      dict incr group late $late
      dict incr group far_late [expr {$far && $late}]
      dict lappend group slacks {*}$slack
      if {$far} {
        dict lappend group far $distance
        dict lappend group far_slacks {*}$slack
        dict lappend group xs $x
        dict lappend group ys $y
        dict set group islands $island 1
      }
    }
  }
  incr index
}
close $table

# SUMMARY
proc field {group name} {
  expr {[dict exists $group $name] ? [dict get $group $name] : ""}
}

proc least {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

proc most {values} {
  expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

set lines [list \
  "database: $design" \
  "parasitics: [expr {$spef != "" ? $spef : {none, distances only}}]" \
  [format "islands: %d and %d what-if, far beyond %.0f um, fix cost %.2f ns + 2 d x %.2f ps/um, slack less %.2f ns" \
    [llength $islands] $extra_index $near_limit $gate_cost [expr {$wire_cost * 1000}] $slack_loss] \
  "" \
  [format "%-14s %6s %5s %7s %7s %7s %8s %5s %8s" unit registers far median_um max_um worst far_worst late far_late]]
set units {}
foreach key [lsort [dict keys $groups]] {
  lassign $key kind unit
  if {$kind == "unit" && $unit != "all"} {
    lappend units $unit
  }
}
lappend units all
foreach unit $units {
  set group [dict get $groups [list unit $unit]]
  set far [field $group far]
  lappend lines [format "%-14s %6d %5d %7s %7s %7s %8s %5s %8s" $unit [dict get $group count] [llength $far] \
    [shown [median $far] %.0f] [shown [most $far] %.0f] [shown [least [field $group slacks]] %.3f] \
    [shown [least [field $group far_slacks]] %.3f] [expr {$spef != "" ? [dict get $group late] : "-"}] \
    [expr {$spef != "" ? [dict get $group far_late] : "-"}]]
}

lappend lines "" [format "%-36s %4s %7s %7s %8s %5s %-15s %-15s %s" \
  "far registers by bus" far median_um max_um far_worst late x_um y_um islands]
foreach key [lsort [dict keys $groups]] {
  lassign $key kind bus
  if {$kind != "bus"} {
    continue
  }
  set group [dict get $groups $key]
  set far [dict get $group far]
  set xs [dict get $group xs]
  set ys [dict get $group ys]
  lappend lines [format "%-36s %4d %7.0f %7.0f %8s %5s %-15s %-15s %s" $bus [llength $far] [median $far] [most $far] \
    [shown [least [field $group far_slacks]] %.3f] [expr {$spef != "" ? [dict get $group far_late] : "-"}] \
    [format "%.0f-%.0f" [least $xs] [most $xs]] [format "%.0f-%.0f" [least $ys] [most $ys]] \
    [join [lsort -dictionary [dict keys [dict get $group islands]]] ,]]
}

set report [open $out_dir/summary.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
