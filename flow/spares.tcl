source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/pdn/dcu.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]

# KEEP-OUTS
# Islands stay off the macro halos, the pad-side regions and the channels
# between facing SRAM edges.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The pad-side regions of one core edge are kept out as a whole, with the gaps
# between pads, and with spare_pad_clearance round them. An island there would
# take room from the transmit or rx capture flops, whose spread at the pins has
# little to give.
set clearance [expr {round($spare_pad_clearance * $dbu)}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set side [expr {[$box xMin] == [$core xMin] ? "west" : [$box xMax] == [$core xMax] ? "east" : "inside"}]
    if {$side == "inside"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {![info exists strip($side)]} {
      set strip($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $strip($side) x0 y0 x1 y1
      set strip($side) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
foreach side [array names strip] {
  lassign $strip($side) x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  puts [format "spare keep-out, %s pad regions: %.1f %.1f %.1f %.1f um" $side \
    {*}[lmap value [lindex $keepouts end] {expr {double($value) / $dbu}}]]
}
set base_keepouts $keepouts
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel_max [expr {round($spare_channel_max * $dbu)}]
set channels 0
foreach first $macros {
  foreach second $macros {
    if {$first == $second} {
      continue
    }
    set x_low [expr {max([$first xMin], [$second xMin])}]
    set x_high [expr {min([$first xMax], [$second xMax])}]
    set y_low [expr {max([$first yMin], [$second yMin])}]
    set y_high [expr {min([$first yMax], [$second yMax])}]
    if {$x_low < $x_high && [$first yMax] <= [$second yMin] \
        && [$second yMin] - [$first yMax] <= $channel_max} {
      lappend keepouts [list $x_low [$first yMax] $x_high [$second yMin]]
      incr channels
    }
    if {$y_low < $y_high && [$first xMax] <= [$second xMin] \
        && [$second xMin] - [$first xMax] <= $channel_max} {
      lappend keepouts [list [$first xMax] $y_low [$second xMin] $y_high]
      incr channels
    }
  }
}
puts "spare keep-outs: [llength $keepouts], of which $channels channels between SRAMs"

proc overlaps_keepout {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 1
    }
  }
  return 0
}

# ISLAND CELLS
# One fixed recipe, ties first so that they sit in the middle row.
set island_cells {}
foreach {master count} $spare_recipe {
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells $master
  }
}
set island_inputs {}
foreach master $island_cells {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK RESET}} {
      lappend island_inputs [list $master [$mterm getName]]
    }
  }
}
set low_count 0
set high_count 0
foreach input $island_inputs {
  if {[lindex $input 1] in $spare_tie_high_pins} {
    incr high_count
  } else {
    incr low_count
  }
}
set low_ties [expr {($low_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set island_masters {}
for {set index 0} {$index < $low_ties} {incr index} {
  lappend island_masters $spare_tie_low
}
for {set index 0} {$index < $high_ties} {incr index} {
  lappend island_masters $spare_tie_high
}
lappend island_masters {*}$island_cells
set island_width 0
foreach master $island_masters {
  set island_width [expr {$island_width + [[$db findMaster $master] getWidth]}]
}
puts [format "island: %d cells, %d ties, %d inputs, %.1f um of row" [llength $island_masters] \
  [expr {$low_ties + $high_ties}] [llength $island_inputs] [expr {double($island_width) / $dbu}]]

# ISLAND SLOTS
# Cells go left to right in rows of at most spare_island_width, upwards from
# the lattice point's row. A slot must lie on a row and clear of keep-outs.
proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc island_slots {x y {keepouts ""}} {
  global db dbu core row_height site_width island_masters spare_island_width
  if {$keepouts == ""} {
    set keepouts $::keepouts
  }
  set row_width [expr {round($spare_island_width * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set slots {}
  set cursor $x
  foreach master $island_masters {
    set width [[$db findMaster $master] getWidth]
    if {$cursor + $width > $x + $row_width} {
      set cursor $x
      incr y $row_height
    }
    set row [row_at $cursor [expr {$cursor + $width}] $y]
    if {$row == "" || [overlaps_keepout [list $cursor $y [expr {$cursor + $width}] [expr {$y + $row_height}]] $keepouts]} {
      return {}
    }
    lappend slots [list $master $cursor $y [$row getOrient]]
    incr cursor $width
  }
  return $slots
}

# LATTICE
# A checkerboard lattice of pitch P puts every point of the core within P/2,
# counted along x plus y, of a lattice point. An island whose point falls in a
# keep-out takes the nearest free place within a quarter pitch.
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
set step [expr {round($spare_search_step * $dbu)}]
set offsets {}
for {set dx [expr {-$pitch / 4}]} {$dx <= $pitch / 4} {incr dx $step} {
  for {set dy [expr {-$pitch / 4}]} {$dy <= $pitch / 4} {incr dy $step} {
    lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
  }
}
set offsets [lsort -integer -index 2 $offsets]
set islands {}
set rejected 0
for {set y [expr {[$core yMin] + $half / 2}]} {$y < [$core yMax]} {incr y $half} {
  set shift [expr {((($y - [$core yMin] - $half / 2) / $half) % 2) * $half}]
  for {set x [expr {[$core xMin] + $half / 2 + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
    set slots {}
    foreach offset $offsets {
      lassign $offset dx dy
      set slots [island_slots [expr {$x + $dx}] [expr {$y + $dy}]]
      if {[llength $slots] > 0} {
        break
      }
    }
    if {[llength $slots] == 0} {
      incr rejected
      continue
    }
    lappend islands [list {*}[lrange [lindex $slots 0] 1 2] $slots]
  }
}
puts "islands: [llength $islands] placed, $rejected lattice points in keep-outs or off the rows"

# CHANNEL ISLANDS
# The channels between facing SRAM edges are the lattice's gaps, and the
# control registers that sit in them were up to 480 um from an island. Each
# channel of spare_channel_islands gets islands at the given fractions of the
# two macros' common edge, centred across the free band between their halos.
# The halos stay clear, so the pins' wires into the channel keep their room.
proc macro_box {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  puts "spares: no macro under $prefix"
  exit 1
}

proc halo_box {macro} {
  foreach keepout $::base_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x0 <= [$macro xMin] && [$macro xMax] <= $x1 && $y0 <= [$macro yMin] && [$macro yMax] <= $y1} {
      return $keepout
    }
  }
  puts "spares: no halo round the macro at [$macro xMin] [$macro yMin]"
  exit 1
}

set clearance [expr {round($spare_channel_clearance * $dbu)}]
set island_rows [expr {int(ceil(double($island_width) / round($spare_island_width * $dbu)))}]
set island_height [expr {$island_rows * $row_height}]
set channel_islands 0
foreach {first second fractions} $spare_channel_islands {
  set first_box [macro_box $first]
  set second_box [macro_box $second]
  lassign [halo_box $first_box] first_x0 first_y0 first_x1 first_y1
  lassign [halo_box $second_box] second_x0 second_y0 second_x1 second_y1
  set x0 [expr {max([$first_box xMin], [$second_box xMin])}]
  set x1 [expr {min([$first_box xMax], [$second_box xMax])}]
  if {$x0 >= $x1} {
    puts "spares: $first and $second share no edge"
    exit 1
  }
  set band_low [expr {min($first_y1, $second_y1)}]
  set band_high [expr {max($first_y0, $second_y0)}]
  if {$band_high - $band_low < $island_height + 2 * $clearance} {
    puts [format "spares: the band between %s and %s is %.1f um, too narrow for an island" $first $second \
      [expr {double($band_high - $band_low) / $dbu}]]
    exit 1
  }
  foreach fraction $fractions {
    set x [expr {round($x0 + $fraction * ($x1 - $x0) - $spare_island_width * $dbu / 2)}]
    set y [expr {($band_low + $band_high - $island_height) / 2}]
    set slots [island_slots $x $y $base_keepouts]
    if {[llength $slots] == 0} {
      puts [format "spares: no island fits at %.2f of the channel between %s and %s" $fraction $first $second]
      exit 1
    }
    set low [lindex $slots 0 2]
    if {$low - $band_low < $clearance || $band_high - ($low + $island_height) < $clearance} {
      puts [format "spares: the island at %.2f of the channel between %s and %s comes within %.0f um of a halo" \
        $fraction $first $second $spare_channel_clearance]
      exit 1
    }
    lappend islands [list {*}[lrange [lindex $slots 0] 1 2] $slots]
    incr channel_islands
    puts [format "channel island %d, %s to %s: %.1f %.1f um" [expr {[llength $islands] - 1}] $first $second \
      [expr {double([lindex $slots 0 1]) / $dbu}] [expr {double([lindex $slots 0 2]) / $dbu}]]
  }
}
puts "islands: $channel_islands in the channels between SRAMs"

# CELLS AND TIES
# Every input is tied inside its island, RESET_B high and the rest low.
# Outputs stay open.
set spare_count 0
set island_index 0
foreach island $islands {
  lassign $island x y slots
  set ties {}
  set cells {}
  set counter [dict create]
  foreach slot $slots {
    lassign $slot master slot_x slot_y orient
    set kind [string map {sg13g2_ ""} $master]
    dict incr counter $kind
    set name [format "spare_%02d_%s_%d" $island_index $kind [expr {[dict get $counter $kind] - 1}]]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus FIRM
    incr spare_count
    if {$master in [list $spare_tie_low $spare_tie_high]} {
      set net [odb::dbNet_create $block [format "spare_%02d_%s_%d" $island_index \
        [expr {$master == $spare_tie_low ? "low" : "high"}] [llength $ties]]]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] == "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend ties [list $master $net 0]
    } else {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK RESET}} {
        continue
      }
      set wanted [expr {[$mterm getName] in $spare_tie_high_pins ? $spare_tie_high : $spare_tie_low}]
      set tied 0
      for {set index 0} {$index < [llength $ties]} {incr index} {
        lassign [lindex $ties $index] master net loads
        if {$master == $wanted && $loads < $spare_tie_fanout} {
          $iterm connect $net
          lset ties $index 2 [expr {$loads + 1}]
          set tied 1
          break
        }
      }
      if {!$tied} {
        puts "spare check: no free $wanted in island $island_index for [$inst getName]/[$mterm getName]"
        exit 1
      }
    }
  }
  incr island_index
}
global_connect
puts "spare cells: $spare_count in [llength $islands] islands"

# DONT TOUCH
# Gates and ties are kept from repair. The flops stay free until the clock
# trees are built, because the tree builder stops on a dont_touch flop.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

set stage_dir $build_dir/spares
file mkdir $stage_dir
set listing [open $stage_dir/spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $listing
write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
