source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/place/dcu.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set faults {}

# SPARES IN PLACE
# Placement must have worked round the islands, so every spare stands where
# the spares stage put it.
set listing [open $build_dir/spares/spares.txt]
set listed {}
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name master x y
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] != $master || $inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
    lappend faults "$name is now [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
close $listing

# ISLANDS
# Each island holds the recipe, every input of its cells is on one of its own
# tie nets and every output is open, so no spare is on a scan chain or a clock.
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  if {![dict exists $listed $name]} {
    lappend faults "$name is not in the spares listing"
  }
  if {![regexp {^spare_(\d+)_} $name -> island]} {
    lappend faults "$name names no island"
    continue
  }
  set island [scan $island %d]
  set master [[$inst getMaster] getName]
  dict incr mix($island) $master
  lassign [$inst getLocation] x y
  if {![info exists origin($island)]} {
    set origin($island) [list $x $y]
  }
  lassign $origin($island) x0 y0
  set origin($island) [list [expr {min($x, $x0)}] [expr {min($y, $y0)}]]
  set box [$inst getBBox]
  if {![info exists extent($island)]} {
    set extent($island) [list [$box xMax] [$box yMax]]
  }
  lassign $extent($island) x1 y1
  set extent($island) [list [expr {max([$box xMax], $x1)}] [expr {max([$box yMax], $y1)}]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] == "INPUT"} {
      if {$net == "NULL" || ![string match [format "spare_%02d_*" $island] [$net getName]]} {
        lappend faults "$name/[$mterm getName] is not on a tie of island $island"
      }
    } elseif {$master ni [list $spare_tie_low $spare_tie_high] && $net != "NULL"} {
      lappend faults "$name/[$mterm getName] drives [$net getName]"
    }
  }
}
set islands [lsort -integer [array names mix]]
foreach island $islands {
  foreach {master count} $spare_recipe {
    set found [expr {[dict exists $mix($island) $master] ? [dict get $mix($island) $master] : 0}]
    if {$found != $count} {
      lappend faults "island $island holds $found $master, the recipe $count"
    }
  }
}

# CHANNEL BANDS
# The free band between the halos of each pair of spare_channel_islands, over
# the two macros' common edge, less spare_channel_clearance on each side.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {round($spare_channel_clearance * $dbu)}]
set bands {}
set channel_expected 0
foreach {first second fractions} $spare_channel_islands {
  set edges {}
  foreach prefix [list $first $second] {
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
        set macro [$inst getBBox]
      }
    }
    if {$macro == ""} {
      lappend faults "no macro under $prefix"
      continue
    }
    set halo ""
    foreach box $halos {
      lassign $box x0 y0 x1 y1
      if {$x0 <= [$macro xMin] && [$macro xMax] <= $x1 && $y0 <= [$macro yMin] && [$macro yMax] <= $y1} {
        set halo $box
      }
    }
    if {$halo == ""} {
      lappend faults "no halo round the macro of $prefix"
      continue
    }
    lappend edges [list [$macro xMin] [$macro xMax] [lindex $halo 1] [lindex $halo 3]]
  }
  if {[llength $edges] != 2} {
    continue
  }
  lassign $edges one two
  lappend bands [list $first $second \
    [expr {max([lindex $one 0], [lindex $two 0])}] \
    [expr {min([lindex $one 3], [lindex $two 3]) + $clearance}] \
    [expr {min([lindex $one 1], [lindex $two 1])}] \
    [expr {max([lindex $one 2], [lindex $two 2]) - $clearance}]]
  incr channel_expected [llength $fractions]
}

# LATTICE
# Each island starts within a quarter pitch of a lattice point, in x and in y,
# give or take one row for the snap to the rows. An island off the lattice
# must lie wholly inside one of the channel bands.
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
set lattice {}
for {set y [expr {[$core yMin] + $half / 2}]} {$y < [$core yMax]} {incr y $half} {
  set shift [expr {((($y - [$core yMin] - $half / 2) / $half) % 2) * $half}]
  for {set x [expr {[$core xMin] + $half / 2 + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend lattice [list $x $y]
  }
}
set quarter [expr {$pitch / 4 + $row_height}]
set worst_offset 0
set channel_found 0
foreach island $islands {
  lassign $origin($island) x y
  lassign $extent($island) x_end y_end
  set in_band 0
  foreach band $bands {
    lassign $band first second bx0 by0 bx1 by1
    if {$bx0 <= $x && $x_end <= $bx1 && $by0 <= $y && $y_end <= $by1} {
      set in_band 1
    }
  }
  if {$in_band} {
    incr channel_found
    continue
  }
  set nearest ""
  foreach point $lattice {
    lassign $point px py
    set offset [expr {max(abs($x - $px), abs($y - $py))}]
    if {$nearest == "" || $offset < $nearest} {
      set nearest $offset
    }
  }
  set worst_offset [expr {max($worst_offset, $nearest)}]
  if {$nearest > $quarter} {
    lappend faults [format "island %d at (%.1f %.1f) is %.1f um off the lattice and in no channel band" $island \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($nearest) / $dbu}]]
  }
}
if {$channel_found != $channel_expected} {
  lappend faults "$channel_found islands in the channel bands, $channel_expected expected"
}

# REACH
# Distance is x plus y to the island's centre. Every control register must lie
# within spare_reach of an island. The rows are sampled every
# spare_search_step for the farthest placeable point.
set centres {}
foreach island $islands {
  lassign $origin($island) x y
  lappend centres [list [expr {$x + round($spare_island_width * $dbu) / 2}] [expr {$y + $row_height * 3 / 2}]]
}

proc nearest_island {x y} {
  set nearest ""
  foreach centre $::centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest == "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set reach [expr {round($spare_reach * $dbu)}]
set checked 0
set farthest 0
set beyond_half_pitch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] != "CORE" || ![string match *df* [$master getName]] \
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set control 0
  foreach prefix $spare_control_units {
    if {[string match $prefix* [$inst getName]]} {
      set control 1
    }
  }
  foreach prefix $spare_control_excluded {
    if {[string match $prefix* [$inst getName]]} {
      set control 0
    }
  }
  if {!$control} {
    continue
  }
  incr checked
  lassign [$inst getLocation] x y
  set nearest [nearest_island $x $y]
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $half} {
    incr beyond_half_pitch
  }
  if {$nearest > $reach} {
    lappend faults [format "%s at (%.0f %.0f) is %.0f um from the nearest island" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($nearest) / $dbu}]]
  }
}
if {$checked == 0} {
  lappend faults "no control registers found"
}

set step [expr {round($spare_search_step * $dbu)}]
set row_farthest 0
set row_farthest_at {}
set row_points 0
set row_beyond_reach 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] + $row_height / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    incr row_points
    set nearest [nearest_island $x $y]
    if {$nearest > $reach} {
      incr row_beyond_reach
    }
    if {$nearest > $row_farthest} {
      set row_farthest $nearest
      set row_farthest_at [list $x $y]
    }
  }
}

# SHARE
set core_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE"} {
    incr core_cells
  }
}
set spare_share [expr {100.0 * $spare_count / $core_cells}]
if {$spare_share < 1.0 || $spare_share > 2.0} {
  lappend faults [format "spare cells are %.2f %% of the placed cells, outside 1 to 2 %%" $spare_share]
}

# REPORT
set report [open $build_dir/spares/check.rpt.new w]
foreach line [list \
  [format "spare cells: %d in %d islands, %d listed" $spare_count [llength $islands] [dict size $listed]] \
  [format "lattice: farthest island start %.1f um from its point, quarter pitch %.0f um" \
    [expr {double($worst_offset) / $dbu}] [expr {$spare_pitch / 4.0}]] \
  [format "channels: %d islands in %d bands between SRAM halos" $channel_found [llength $bands]] \
  [format "control registers: %d, farthest from an island %.0f um, reach %.0f um, %d beyond %.0f um" \
    $checked [expr {double($farthest) / $dbu}] $spare_reach $beyond_half_pitch [expr {$spare_pitch / 2.0}]] \
  [format "row points: %d every %.0f um, farthest from an island %.0f um at (%.0f %.0f), %d beyond %.0f um" \
    $row_points $spare_search_step [expr {double($row_farthest) / $dbu}] \
    {*}[lmap value $row_farthest_at {expr {double($value) / $dbu}}] $row_beyond_reach $spare_reach] \
  [format "spare share: %.2f %% of %d placed cells" $spare_share $core_cells]] {
  puts $line
  puts $report $line
}
close $report
foreach fault [lrange $faults 0 19] {
  puts "spare check: $fault"
}
if {[llength $faults] > 0} {
  puts "spare check: [llength $faults] faults"
  file delete $build_dir/spares/check.rpt.new
  exit 1
}
file rename -force $build_dir/spares/check.rpt.new $build_dir/spares/check.rpt
puts "spare checks: pass"
