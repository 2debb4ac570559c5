set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS: $text"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Next element of a scan chain after a net: the scan flop whose SCD it reaches,
# a lockup latch, or END at the gate that drives the scan output. Buffers,
# inverters and delay cells that repair has put on the chain are passed through.
proc scan_successors {net end_gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SCD"} {
      lappend found $inst
    } elseif {$pin == "D" && $master == $::lockup_latch_master} {
      lappend found $inst
    } elseif {$inst == $end_gate} {
      lappend found END
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      if {$out != "NULL"} {
        lappend found {*}[scan_successors $out $end_gate]
      }
    }
  }
  return $found
}

if {[catch {
  source $::env(SETTINGS)
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # ROUTING LAYERS
  if {$signal_layers != {Metal1 Metal5}} {
    miss "signal layers are $signal_layers, not Metal1 to Metal5"
  }
  if {$grid_layers != {TopMetal1 TopMetal2}} {
    miss "grid layers are $grid_layers, not TopMetal1 and TopMetal2"
  }
  foreach supply {VDD VSS} {
    set layers {}
    set net [$block findNet $supply]
    if {$net == "NULL"} {
      miss "no $supply net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
    foreach layer {TopMetal1 TopMetal2} {
      if {$layer ni $layers} {
        miss "$supply has no ring or straps on $layer"
      }
    }
  }

  # OUTLINE
  # The die and core must be the frozen ones, with room for the core ring between core and pads.
  set die_um [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set core_um [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um" {*}$die_um {*}$core_um]
  foreach name {die core} {
    foreach measured [set ${name}_um] frozen [set ${name}_size] {
      if {abs($measured - $frozen) > 0.01} {
        miss [format "$name is %.2f x %.2f um, not the frozen %s um" {*}[set ${name}_um] [join [set ${name}_size] " x "]]
        break
      }
    }
  }
  set ring_depth [expr {$sealring_offset + $bondpad_size + $pad_depth}]
  set margin [expr {min([$core xMin] - [$die xMin], [$die xMax] - [$core xMax], \
    [$core yMin] - [$die yMin], [$die yMax] - [$core yMax]) / double($dbu)}]
  set ring_need [expr {$ring_depth + $ring_offset + 2 * $ring_width + $ring_spacing}]
  if {$margin < $ring_need} {
    miss [format "core is %.1f um from the die edge, less than the %.1f um that pads and core ring need" \
      $margin $ring_need]
  }

  # UTILIZATION
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] && ![$master isFiller]) || [$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.3f, setting %.3f" $utilization $core_utilization]
  if {abs($utilization - $core_utilization) > 0.06} {
    miss [format "utilization %.3f is not near the setting %.3f" $utilization $core_utilization]
  }

  # MACROS, HALOS AND ORIENTATIONS
  # In each pair the upper macro is R0 and the lower one MX, so their pin edges
  # face the channel between them.
  set macro_pairs {
    *u_pred_x.u_hist.u_macro *u_pred_x.u_coef.u_macro
    *u_pred_y.u_coef.u_macro *u_pred_y.u_hist.u_macro
    *u_grid_oe.u_macro *u_grid_ee.u_macro
    *u_grid_oo.u_macro *u_grid_eo.u_macro
    *u_shot_a.u_macro *u_shot_b.u_macro
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 10} {
    miss "[llength $macros] macros, not 10"
  }
  foreach {upper_pattern lower_pattern} $macro_pairs {
    set upper ""
    set lower ""
    foreach inst $macros {
      if {[string match $upper_pattern [$inst getName]]} {
        set upper $inst
      }
      if {[string match $lower_pattern [$inst getName]]} {
        set lower $inst
      }
    }
    if {$upper == "" || $lower == ""} {
      miss "no macro pair $upper_pattern and $lower_pattern"
      continue
    }
    if {[$upper getOrient] != "R0" || [$lower getOrient] != "MX"} {
      miss "[$upper getName] is [$upper getOrient] and [$lower getName] is [$lower getOrient], not R0 over MX"
    }
    if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
      miss "[$upper getName] does not stand above [$lower getName]"
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] \
          && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "[$inst getName] has no keep-out of $macro_halo um"
    }
    foreach other $macros {
      if {$other == $inst} {
        continue
      }
      set gap [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax], \
        [[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
      if {$gap < round($macro_channel_min * $dbu)} {
        miss "[$inst getName] and [$other getName] are [expr {$gap / $dbu}] um apart"
      }
    }
    set keepout_cells 0
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isCore]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [lindex $keepout 0] && [$cell_box xMin] < [lindex $keepout 2] \
          && [$cell_box yMax] > [lindex $keepout 1] && [$cell_box yMin] < [lindex $keepout 3]} {
        incr keepout_cells
      }
    }
    if {$keepout_cells > 0} {
      miss "$keepout_cells cells inside the keep-out of [$inst getName]"
    }
  }

  # PADS
  # The sides of the signal pins come from the pin table of doc/interface.rst,
  # those of the supply pads from their names.
  set pin_sides {}
  set table [open $::env(INTERFACE)]
  foreach line [split [read $table] \n] {
    if {[regexp {^(\w+)(\[(\d+):(\d+)\])?\s+(in|out)\s+(north|south|east|west)\s} $line -> name bus high low dir side]} {
      if {$bus == ""} {
        lappend pin_sides $name $side
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend pin_sides "$name\[$bit\]" $side
        }
      }
    }
  }
  close $table
  foreach inst [$block getInsts] {
    if {[regexp {^u_pad_(io)?v(dd|ss)_([nsew])} [$inst getName] -> io kind letter]} {
      lappend pin_sides [$inst getName] [dict get {n north s south e east w west} $letter]
    }
  }
  if {[llength $pin_sides] == 0} {
    miss "no pins read from $::env(INTERFACE)"
  }
  foreach {name side} $pin_sides {
    if {[string match u_pad_* $name]} {
      set pad [$block findInst $name]
      if {$pad == "NULL"} {
        set pad ""
      }
    } elseif {[$block findBTerm $name] == "NULL"} {
      miss "no port $name"
      continue
    } else {
      set pad [pad_of $block $name]
    }
    if {$pad == ""} {
      miss "no pad for $name"
      continue
    }
    set box [$pad getBBox]
    set distance [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$nearest != $side} {
      miss "$name is on the $nearest side, the pin table says $side"
    }
  }

  # SCAN CHAINS
  set scan_masters {}
  foreach {plain scan} $scan_swap {
    lappend scan_masters $scan
  }
  set flop_total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $scan_swap $master] >= 0 && $master ni $scan_masters} {
      miss "[$inst getName] is still a plain $master"
    }
    if {$master in $scan_masters && ![string match spare_* [$inst getName]]} {
      incr flop_total
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set out_pad [pad_of $block "scan_out\[$chain\]"]
    set in_pad [pad_of $block "scan_in\[$chain\]"]
    if {$out_pad == "" || $in_pad == ""} {
      miss "no scan pads for chain $chain"
      continue
    }
    set end_gate [[driver_of [[$out_pad findITerm c2p] getNet]] getInst]
    set net [[$in_pad findITerm p2c] getNet]
    set length 0
    set ended 0
    while {1} {
      set next [scan_successors $net $end_gate]
      if {[llength $next] != 1} {
        miss "chain $chain forks or breaks after $length flops ([llength $next] successors)"
        break
      }
      if {$next == "END"} {
        set ended 1
        break
      }
      if {[[$next getMaster] getName] in $scan_masters} {
        incr length
      }
      set net [[$next findITerm Q] getNet]
      if {$net == "NULL" || $length > $flop_total} {
        miss "chain $chain breaks at [$next getName]"
        break
      }
    }
    if {$ended} {
      puts "scan chain $chain: $length flops"
      lappend lengths $length
    }
  }
  if {[llength $lengths] == $scan_chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > max(1, $longest / 100)} {
      miss "scan chains of $shortest to $longest flops are not balanced"
    }
    if {[tcl::mathop::+ {*}$lengths] != $flop_total} {
      miss "the chains hold [tcl::mathop::+ {*}$lengths] of $flop_total scan flops"
    }
  }
} error]} {
  puts "check_floorplan cannot run: $error"
  exit 2
}

if {[llength $misses] > 0} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: pass"
exit 0
