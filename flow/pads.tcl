# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set io_offset [expr {$sealring_offset + $bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PAD LOOKUP
# A signal pad is the pad cell on its port's net, a supply pad is u_pad_NAME.
proc find_pad {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    set inst [$block findInst u_pad_$name]
    if {$inst == "NULL"} {
      error "no pad for $name"
    }
    return $inst
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $name has no pad"
}

# PAD PLACEMENT
# The east side is spread evenly over its whole length. The other sides are
# compact groups: the rx pads centred on the rx corridor, the SPI pads over the
# logic beside the X predictor and clk_core at the middle of the south side.
set row_start [expr {$io_offset + $pad_depth}]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set row_length(north) [expr {$die_w - 2 * $row_start}]
set row_length(south) $row_length(north)
set row_length(west) [expr {$die_h - 2 * $row_start}]
set row_length(east) $row_length(west)

set logic_left [expr {$core_llx + $west_strip + $macro_w(hist_x) + $macro_halo}]
set group_centre(west) $rx_corridor_y
set group_centre(north) [expr {($logic_left + $core_llx + $core_w) / 2}]
set group_centre(south) [expr {$core_llx + $core_w / 2}]

foreach side {north south west east} {
  set pads [set pads_$side]
  set count [llength $pads]
  if {$side == "east"} {
    set pitch [expr {floor($row_length(east) / $count)}]
    set first [expr {$row_start + floor(($row_length(east) - $count * $pitch) / 2)}]
  } else {
    set pitch [expr {min($pad_width + $pad_gap, floor($row_length($side) / $count))}]
    if {$side == "south"} {
      set first [expr {$group_centre(south) - ([lsearch -exact $pads clk_core] + 0.5) * $pitch}]
    } else {
      set first [expr {$group_centre($side) - $count * $pitch / 2.0}]
    }
    set first [expr {max(min(round($first), $row_start + $row_length($side) - $count * $pitch), $row_start)}]
  }
  set row IO_[string toupper $side]
  set location $first
  foreach name $pads {
    place_pad -row $row -location [expr {round($location + $pitch / 2.0 - $pad_width / 2.0)}] \
      [[find_pad $block $name] getName]
    set location [expr {$location + $pitch}]
  }
}

# CORNERS, FILLERS AND BOND PADS
place_corners $corner_master
foreach side {NORTH SOUTH WEST EAST} {
  place_io_fill -row IO_$side {*}$io_filler_masters
}
connect_by_abutment
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_pads [$inst getName]
  }
}
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-1.0 * $bondpad_size}]] $io_pads

# PORT PINS
# Every port is drawn on TopMetal2 over its bond pad. The bond pad's pin covers Metal2 to TopMetal2, so signal ports
# are drawn again on the top signal layer over the same pad. Supply ports stay on TopMetal2, where the grid is fed.
set port_layer [[ord::get_db_tech] findLayer $signal_port_layer]
foreach port [$block getBTerms] {
  if {[$port getSigType] != "SIGNAL"} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $port_layer {*}$rect
    }
  }
}
remove_io_rows
