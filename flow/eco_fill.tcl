# NEW CELLS IN THE FILL
# A new cell takes a run of fill cells next to the pins that it joins, so that
# no base cell moves. The fill is indexed by row and by bins of the row, each
# entry a fill cell or an empty stretch that a moved new cell left.
set fill_bin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc index_fill {} {
  global fill_at fill_bins fill_bin fill_cells
  array unset fill_at
  array unset fill_bins
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    set fill_at($x,$y) [list $inst [[$inst getMaster] getWidth] [$inst getOrient]]
    lappend fill_bins([expr {$x / $fill_bin}],[expr {$y / $fill_bin}]) [list $x $y]
  }
}

proc free_sites {x y width orient} {
  global fill_at fill_bins fill_bin
  set fill_at($x,$y) [list {} $width $orient]
  lappend fill_bins([expr {$x / $fill_bin}],[expr {$y / $fill_bin}]) [list $x $y]
}

# Entries from (x, y) rightward that cover width, as their x, or {} where the run is short.
proc fill_run {x y width} {
  global fill_at
  set run {}
  set reach $x
  while {$reach - $x < $width} {
    if {![info exists fill_at($reach,$y)]} {
      return {}
    }
    lappend run $reach
    set reach [expr {$reach + [lindex $fill_at($reach,$y) 1]}]
  }
  return $run
}

# Places inst on the nearest run of fill to (x, y), searched in growing rings of bins.
proc place_in_fill {inst target_x target_y} {
  global fill_at fill_bins fill_bin removed_fill
  set width [[$inst getMaster] getWidth]
  set center_x [expr {$target_x / $fill_bin}]
  set center_y [expr {$target_y / $fill_bin}]
  set best {}
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set bin_x [expr {$center_x - $ring}]} {$bin_x <= $center_x + $ring} {incr bin_x} {
      for {set bin_y [expr {$center_y - $ring}]} {$bin_y <= $center_y + $ring} {incr bin_y} {
        if {max(abs($bin_x - $center_x), abs($bin_y - $center_y)) != $ring
            || ![info exists fill_bins($bin_x,$bin_y)]} {
          continue
        }
        foreach point $fill_bins($bin_x,$bin_y) {
          lassign $point x y
          set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
          if {$best != {} && $distance >= [lindex $best 0]} {
            continue
          }
          set run [fill_run $x $y $width]
          if {$run != {}} {
            set best [list $distance $x $y $run]
          }
        }
      }
    }
    # A run found in this ring can only be beaten by one in the next.
    if {$best != {} && [lindex $best 0] < ($ring - 1) * $fill_bin} {
      break
    }
  }
  if {$best == {}} {
    puts "eco: no room in the fill for [$inst getName]"
    exit 1
  }
  lassign $best distance x y run
  set orient [lindex $fill_at([lindex $run 0],$y) 2]
  set reach $x
  foreach fill_x $run {
    lassign $fill_at($fill_x,$y) filler entry_width
    unset fill_at($fill_x,$y)
    set bin "[expr {$fill_x / $fill_bin}],[expr {$y / $fill_bin}]"
    set fill_bins($bin) [lsearch -all -inline -not -exact $fill_bins($bin) [list $fill_x $y]]
    if {$filler != {}} {
      lappend removed_fill [$filler getName]
      odb::dbInst_destroy $filler
    }
    set reach [expr {$fill_x + $entry_width}]
  }

  # What the cell leaves of the last entry stays free.
  set width [[$inst getMaster] getWidth]
  if {$reach > $x + $width} {
    free_sites [expr {$x + $width}] $y [expr {$reach - $x - $width}] $orient
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $distance
}

# Centre of the placed cells on the nets of inst, leaving out wide nets (clock,
# reset, scan enable), or {} where there is none.
proc pin_centre {inst {widest 12}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $widest} {
      continue
    }
    foreach other $others {
      set cell [$other getInst]
      if {$cell != $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs == {}} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Places every cell of the list, each pass those with placed neighbours, the most connected first.
proc place_cells {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set waiting $cells
  while {$waiting != {}} {
    set ready {}
    set rest {}
    foreach inst $waiting {
      set centre [pin_centre $inst]
      if {$centre == {}} {
        lappend rest $inst
      } else {
        lappend ready [list $inst {*}$centre]
      }
    }
    if {$ready == {}} {
      puts "eco: [llength $rest] new cells join no placed cell, for example [[lindex $rest 0] getName]"
      exit 1
    }
    foreach entry $ready {
      lassign $entry inst x y
      set distance [place_in_fill $inst $x $y]
      puts [format "eco place %s (%s) at %.2f %.2f, %.1f um from its pins' centre" [$inst getName] \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}] \
        [expr {double($distance) / $dbu}]]
    }
    set waiting $rest
  }
}
