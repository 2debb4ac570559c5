source flow/settings.tcl
source flow/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) != ""} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $thread_count

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/place/dcu.odb
read_sdc $::env(SDC)
source flow/rc_estimate.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK GATE CLONES
# A gate whose registers spread over the die gets one copy per region, each
# placed at the centre of its region's registers and fixed there before the
# tree is built. The tree builder otherwise puts the single gate somewhere in
# the middle, and a subtree that spans 1.2 mm sets the latest arrival on the
# clock. Spare gates have tied inputs and are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_names [dict create]
set listing [open $build_dir/spares/spares.txt]
foreach line [split [string trim [read $listing]] \n] {
  dict set spare_names [lindex $line 0] 1
}
close $listing

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Regions by k-means on the sink places, seeded on a grid of the given pitch.
# Regions under the minimum count are merged into the nearest other one.
proc sink_regions {points pitch min_count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set seeds [dict create]
  foreach point $points {
    set key [list [expr {int(([lindex $point 0] - $x0) / $pitch)}] [expr {int(([lindex $point 1] - $y0) / $pitch)}]]
    dict lappend seeds $key $point
  }
  set centres [lmap {key members} $seeds {centroid $members}]
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points index [nearest_all $points $centres] {
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set kept {}
    set small {}
    foreach centre $centres group $members {
      if {[llength $group] >= $min_count} {
        lappend kept [centroid $group]
      } elseif {[llength $group] > 0} {
        lappend small $group
      }
    }
    if {$kept == {}} {
      return [list $points]
    }
    if {$kept == $centres && $small == {}} {
      break
    }
    set centres $kept
  }
  set members [lrepeat [llength $centres] {}]
  foreach point $points index [nearest_all $points $centres] {
    lset members $index [concat [lindex $members $index] [list $point]]
  }
  return [lmap group $members {if {$group == {}} continue; set group}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc nearest_all {points centres} {
  lmap point $points {
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set best
  }
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $clock_gate_master && ![dict exists $spare_names [$inst getName]]} {
    lappend clock_gates $inst
  }
}
set gate_cells {}
foreach gate $clock_gates {
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2 * $clock_gate_min_sinks} {
    lappend gate_cells $gate
    continue
  }
  set points {}
  foreach iterm $sinks {
    lappend points [concat [pin_centre $iterm] [list $iterm]]
  }
  set span [expr {max([spread [lmap point $points {lindex $point 0}]], [spread [lmap point $points {lindex $point 1}]]) / $dbu}]
  if {$span <= $clock_gate_region} {
    lappend gate_cells $gate
    continue
  }
  set regions [sink_regions $points [expr {$clock_gate_region * $dbu}] $clock_gate_min_sinks]
  set regions [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $regions]
  set index 0
  foreach region $regions {
    lassign [centroid $region] x y
    if {$index == 0} {
      set cell $gate
    } else {
      set name [$gate getName]_region$index
      set cell [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach point $region {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    $cell setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $cell setPlacementStatus PLACED
    puts [format "clock gate %s: %d of %d registers, centre %.1f %.1f um" [$cell getName] [llength $region] \
      [llength $sinks] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    lappend gate_cells $cell
    incr index
  }
}
global_connect
detailed_placement
foreach cell $gate_cells {
  $cell setPlacementStatus FIRM
}
check_placement

# CLOCK TREES
# The SRAM clock pins are sinks of the clk_core tree like the flops, so both
# are balanced together.
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end] \
  -balance_levels \
  {*}$cts_options

# PORT TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stage_dir $build_dir/cts
file mkdir $stage_dir
clock_slack_table $stage_dir/slack_tree.rpt

# SRAM CLOCK PINS
# The tree builder reaches each SRAM clock pin with two or three fewer levels
# than the flops, so the pins came about 0.4 ns early at the slow corner, and
# with the OCV derates that gap alone took clk_core skew over 0.6 ns. Buffers in
# front of each pin bring it up to the early end of the flops' arrivals, which
# keeps the SRAM read paths, which start at these pins, as short as they can be.
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] == "clk_core"} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set sram_clock_target [lindex $flop_arrivals [expr {int([llength $flop_arrivals] * $sram_clock_quantile)}]]
puts [format "SRAM clock target %.3f ns, flops %.3f to %.3f ns" $sram_clock_target \
  [lindex $flop_arrivals 0] [lindex $flop_arrivals end]]

# The coefficient reads are the grade's thinnest setup paths, and they start at
# their macros' clock pins. Those pins take sram_clock_early_buffers fewer than
# the rule gives: the buffers nearest the pin come out again, and the macros'
# inputs pay for the earlier edge in hold, which is repaired below as for
# every SRAM.
set sram_buffers {}
foreach master $sram_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set early 0
    foreach prefix $sram_clock_early {
      if {[string match $prefix.* [get_full_name $inst]]} {
        set early $sram_clock_early_buffers
      }
    }
    foreach pin_name {A_CLK B_CLK} {
      set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
      if {$pin == ""} {
        continue
      }
      set before [get_property $pin arrival_max_rise]
      set inserted {}
      while {[get_property $pin arrival_max_rise] < $sram_clock_target && [llength $inserted] < $sram_clock_buffers_max} {
        lappend inserted [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
          -buffer_name sram_clock_delay -net_name sram_clock_delayed]
        estimate_parasitics -placement
      }
      set rule [llength $inserted]
      while {[llength $inserted] > 0 && [llength $inserted] > $rule - $early} {
        remove_buffers [lindex $inserted end]
        set inserted [lrange $inserted 0 end-1]
        estimate_parasitics -placement
      }
      lappend sram_buffers {*}$inserted
      puts [format "%-45s %.3f -> %.3f ns, %d buffers, %d by the rule" [get_full_name $pin] $before \
        [get_property $pin arrival_max_rise] [llength $inserted] $rule]
    }
  }
}
foreach buffer $sram_buffers {
  set_dont_touch $buffer
}

# FORWARDED CLOCK
# tx_clk reaches its pad about 0.6 ns before the data lanes, which leave their flops on the same edge. A delay cell in
# front of its pad brings the clock edge into the spread of the data edges at the pins.
set tx_clk_pad [get_pins u_pad_tx_clk/c2p]
set tx_clk_delay [insert_buffer -buffer_cell $tx_clk_delay_cell -load_pins $tx_clk_pad \
  -buffer_name tx_clk_delay -net_name tx_clk_delayed]
set_dont_touch $tx_clk_delay

# TRANSMIT LANES
# Each transmit flop is placed beside its pad. Repair once rebuffered one of
# these short nets and made that lane 0.05 ns later than the others, which the
# transmit spread cannot spare, so the nets are kept as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_pad_tx_data*u_pad} [$inst getName]] || [$inst getName] == "u_pad_tx_frame"} {
    set_dont_touch [get_nets [[[$inst findITerm c2p] getNet] getName]]
  }
}

# SCAN PORTS
# In shift mode scan_in reaches the first flop of its chain long before the clock tree delivers the edge, and the
# function-mode SDC of the flow gives these paths no hold check. Delay cells after each scan_in pad cover the tree's
# insertion delay. The scan_out gates are constant under the function-mode case analysis, so repair leaves their long
# nets to the pads alone: a buffer beside each gate drives the net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_in_pads {}
set scan_out_pads {}
foreach inst [$block getInsts] {
  if {[string match {g_pad_scan_in*u_pad} [$inst getName]]} {
    lappend scan_in_pads $inst
  }
  if {[string match {g_pad_scan_out*u_pad} [$inst getName]]} {
    lappend scan_out_pads $inst
  }
}
foreach pad $scan_in_pads {
  set loads {}
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  for {set index 0} {$index < $scan_in_delay_cells} {incr index} {
    set cell [insert_buffer -buffer_cell $scan_in_delay_cell -load_pins $loads \
      -buffer_name scan_in_delay -net_name scan_in_delayed]
    set_dont_touch $cell
  }
}
foreach pad $scan_out_pads {
  set pad_pin [get_pins [[$pad findITerm c2p] getName]]
  lassign [[[[[$pad findITerm c2p] getNet] getFirstOutput] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $scan_out_buffer_cell -load_pins $pad_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_out_drive -net_name scan_out_driven]
  set_dont_touch $cell
}
detailed_placement

# REPAIR
repair_design
repair_setup_by_class $cts_setup_class_margins $stage_dir/setup_classes.rpt
repair_hold $hold_margin $sram_hold_margin

# TRANSMIT FLOP CLOCKS
# The transmit flops take the falling edge through an inverter each, and
# repair sized those inverters and the leaf buffers in front of them unevenly
# (inv_1 beside inv_2, buf_4 beside buf_8). That spread the lanes' launch by
# up to 0.07 ns at the slow corner. Every one of them gets the same cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_core.u_tx_link.tx_*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set inverter [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set leaf [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  foreach {cell master} [list $inverter $tx_clock_inverter $leaf $tx_clock_leaf] {
    if {[[$cell getMaster] getName] != $master} {
      replace_cell [get_cells [$cell getName]] $master
    }
    set_dont_touch [get_cells [$cell getName]]
  }
}

# TRANSMIT PAD DRIVERS
# Placement puts an inverter pair between some transmit flops and their pads,
# and repair sized the pad's inverter from inv_1 to inv_8 lane by lane. With
# power recovery after routing taking them down again, the lanes' rise at the
# pins spread the transmit window to 0.93 ns. Every such inverter gets the
# same cell, and the cells from flop to pad are kept from later repair. The
# inverter in front of it is evened out too, since repair once left one lane
# with inv_1 among inv_2 and that lane 0.05 ns late at the pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {g_pad_tx_data*u_pad} [$inst getName]] && [$inst getName] != "u_pad_tx_frame"} {
    continue
  }
  set net [[$inst findITerm c2p] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isSequential]} {
      break
    }
    if {$level == 0 && [string match sg13g2_inv_* [[$driver getMaster] getName]] &&
        [[$driver getMaster] getName] != $tx_pad_inverter} {
      replace_cell [get_cells [$driver getName]] $tx_pad_inverter
    }
    if {$level == 1 && [string match sg13g2_inv_* [[$driver getMaster] getName]] &&
        [[$driver getMaster] getName] != $tx_pad_predriver} {
      replace_cell [get_cells [$driver getName]] $tx_pad_predriver
    }
    set_dont_touch [get_cells [$driver getName]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
clock_tree_table $stage_dir/clock_tree.rpt
clock_slack_table $stage_dir/slack.rpt
class_slack_table $stage_dir/classes.rpt $cts_setup_class_margins
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $stage_dir/hold.rpt
report_design_area > $stage_dir/summary.rpt

write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
