source flow/settings.tcl
source flow/eco_settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc_estimate.tcl
set_routing_layers -signal [join $signal_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir
source flow/eco_fill.tcl

proc fail {message} {
  puts "eco: $message"
  exit 1
}

# Netlist names hold their brackets escaped in the database, as the base's do,
# so that the netlist and parasitics written from it name them alike.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst == "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst == "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    fail "no net $name in the base"
  }
  return $net
}

# BASE
# The later sessions count added, removed and moved cells against this list.
set listing [open $stage_dir/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $listing [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $listing

# PATCH
set patch_cells {}
set patch_connections {}
set patch_choices {}
set patch_held {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {lappend patch_cells [lrange $words 1 end]}
    connect {lappend patch_connections [lrange $words 1 end]}
    choice {lappend patch_choices [lrange $words 1 end]}
    held {lappend patch_held [lrange $words 1 end]}
    dead {fail "the patch removes [lindex $words 1], and this change removes no base gate"}
    "" {}
    default {fail "cannot read the patch line: $line"}
  }
}
close $handle

# CLOCK TAP
# Chosen from the base's arrivals before anything is placed (make eco-tap).
set tap_file [open $::env(ECO_TAP)]
set tap_line [gets $tap_file]
close $tap_file
if {[lindex $tap_line 0] != "tap"} {
  fail "$::env(ECO_TAP) names no tap"
}
set tap_net [find_net [lindex $tap_line 1]]

# NEW CELLS
# Flops are made as their scan twins, and a clock gate's clock comes from the tap.
set touched [dict create]
set new_cells {}
set new_flops {}
set clock_gates {}
array set scan_twin $scan_swap
foreach cell $patch_cells {
  set pins [lassign $cell name master_name spare]
  if {$spare != "-"} {
    fail "$name names a spare, which a change on all layers does not use"
  }
  set is_flop [info exists scan_twin($master_name)]
  if {$is_flop} {
    set master_name $scan_twin($master_name)
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  lappend new_cells $inst
  if {$is_flop} {
    lappend new_flops $inst
  }
  if {$master_name == $clock_gate_master} {
    lappend clock_gates $inst
    lappend pins CLK [$tap_net getName]
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      fail "$master_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      if {![string match eco_net_* $net_name]} {
        fail "no net $net_name in the base"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
if {[llength $clock_gates] != 1} {
  fail "the patch adds [llength $clock_gates] clock gates, and the stage takes one"
}
set gate [lindex $clock_gates 0]
set gated_net [[$gate findITerm GCLK] getNet]

# SINKS
# A cell that drives a base sink is placed next to it, apart from the rest.
set sink_cells {}
set left_nets [dict create]
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    dict set left_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
  foreach driver [[find_net $net_name] getITerms] {
    if {[$driver isOutputSignal] && [lsearch -exact $new_cells [$driver getInst]] >= 0} {
      lappend sink_cells [$driver getInst]
    }
  }
}

# ISOLATION
# A base net that gains loads drives them through a buffer of their own next
# to its driver, so that base paths see one small pin more, not the change's
# wire. Nets that only swapped a sink for a new gate keep their load as it was,
# and pins that join a wide net (reset, clock) are joined later.
set joined_later [dict create]
foreach choice $patch_choices {
  dict set joined_later "[lindex $choice 0]/[lindex $choice 1]" 1
}
set isolation_buffers {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net == "NULL" || [string match eco_net_* $name] || [dict exists $left_nets $name]
      || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver {}
  set added {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $new_cells [$iterm getInst]] >= 0 && [lsearch -exact $clock_gates [$iterm getInst]] < 0
              && ![dict exists $joined_later "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend added $iterm
    }
  }
  if {$driver == {} || $added == {}} {
    continue
  }
  set number [llength $isolation_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] eco_isolation_$number]
  set isolated [odb::dbNet_create $block eco_net_isolation_$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $isolated
  foreach iterm $added {
    $iterm disconnect
    $iterm connect $isolated
  }
  dict set touched [$isolated getName] 1
  lappend isolation_buffers [list $buffer [$driver getInst]]
}
puts "eco isolation: [llength $isolation_buffers] base nets drive the change through a buffer of their own"

# LEAF BUFFERS
# The gate drives one leaf buffer for each clock_leaf_fanout of its flops, in
# bit order, so that its own load stays small and each leaf keeps to the
# fanout limit. make eco-tap chose the tap for this gate and these buffers.
set gated_flops {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] != $gate} {
    lappend gated_flops [list $iterm [[$iterm getInst] getName]]
  }
}
set gated_flops [lsort -dictionary -index 1 $gated_flops]
set leaf_count [expr {([llength $gated_flops] + $clock_leaf_fanout - 1) / $clock_leaf_fanout}]
set leaf_buffers {}
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] "eco_clock_leaf_$leaf"]
  [$buffer findITerm A] connect $gated_net
  set leaf_net [odb::dbNet_create $block "eco_net_clock_leaf_$leaf"]
  [$buffer findITerm X] connect $leaf_net
  set first [expr {$leaf * [llength $gated_flops] / $leaf_count}]
  set last [expr {($leaf + 1) * [llength $gated_flops] / $leaf_count - 1}]
  foreach entry [lrange $gated_flops $first $last] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf_net setSigType CLOCK
  dict set touched [$leaf_net getName] 1
  lappend leaf_buffers $buffer
  lappend new_cells $buffer
}
$gated_net setSigType CLOCK
set gated_cells [lmap entry $gated_flops {[lindex $entry 0] getInst}]
puts "eco clock gate: [$gate getName] on [$tap_net getName], $leaf_count leaf buffers, [llength $gated_flops] flops"

# PLACEMENT
# Isolation buffers go next to their base driver and sink cells next to their
# sink. The rest forms one cluster round the centre of what it joins, taken in
# the order of a walk over its own nets, so that connected cells sit together.
index_fill
set removed_fill {}
foreach entry $isolation_buffers {
  lassign $entry buffer driver
  lassign [$driver getLocation] x y
  place_in_fill $buffer $x $y
  lappend new_cells $buffer
}
place_cells $sink_cells
set cluster {}
foreach inst $new_cells {
  if {![$inst isPlaced] && [lsearch -exact $clock_gates $inst] < 0 && [lsearch -exact $gated_cells $inst] < 0
      && [lsearch -exact $leaf_buffers $inst] < 0} {
    lappend cluster $inst
  }
}
# The cluster's centre is the centre of the places that its cells join.
set xs {}
set ys {}
foreach inst $cluster {
  set centre [pin_centre $inst]
  if {$centre != {}} {
    lappend xs [lindex $centre 0]
    lappend ys [lindex $centre 1]
  }
}
if {$xs == {}} {
  fail "the new cells join no placed cell"
}
set cluster_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cluster_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set order {}
set seen [dict create]
foreach start $cluster {
  if {[dict exists $seen [$start getName]]} {
    continue
  }
  set queue [list $start]
  dict set seen [$start getName] 1
  while {$queue != {}} {
    set queue [lassign $queue inst]
    lappend order $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![string match eco_net_* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![dict exists $seen [$cell getName]] && [lsearch -exact $cluster $cell] >= 0} {
          dict set seen [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
}
# The gate next to the tap's driver, so that the tap net grows by the gate's
# pin and little wire and the base sinks below the tap keep their arrival. Each
# leaf buffer with its flops then takes one quarter round the cluster's centre.
set tap_driver {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_driver [$iterm getInst]
  }
}
if {$tap_driver == {}} {
  fail "the tap [$tap_net getName] has no driver"
}
lassign [$tap_driver getLocation] x y
place_in_fill $gate $x $y
set offset [expr {round($clock_leaf_offset * $dbu)}]
set quarter 0
foreach buffer $leaf_buffers {
  set x [expr {$cluster_x + ($quarter % 2 ? $offset : -$offset)}]
  set y [expr {$cluster_y + ($quarter / 2 % 2 ? $offset : -$offset)}]
  place_in_fill $buffer $x $y
  lassign [$buffer getLocation] x y
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getInst] != $buffer} {
      place_in_fill [$iterm getInst] $x $y
    }
  }
  incr quarter
}
foreach inst $order {
  place_in_fill $inst $cluster_x $cluster_y
}
puts [format "eco cluster: %d cells round %.1f %.1f um" [llength $order] [expr {double($cluster_x) / $dbu}] \
  [expr {double($cluster_y) / $dbu}]]

# JOINS TO WIDE NETS
# Reset, scan enable and the plain clock of a new flop join the base net of
# the same function whose nearest pin of the same kind is closest, among nets
# that stay within the fanout limit. A clock so joins a leaf of the tree, never
# a trunk, since only a leaf arrives with the other flops.
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc join_nearest {inst pin nets} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net == "NULL" || [net_loads $net] >= $::max_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] == $inst || ![[$other getInst] isPlaced] || [[$other getMTerm] getName] != $pin} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best == {}} {
    fail "no net for [$inst getName]/$pin within the fanout limit"
  }
  lassign $best distance net
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  puts [format "eco join %s/%s to %s, %.1f um" [$inst getName] $pin [$net getName] [expr {double($distance) / $::dbu}]]
}

set core_clock_nets [dict create]
foreach choice $patch_choices {
  set nets [lassign $choice inst_name pin]
  if {$pin == "CLK" && [lsearch -exact $clock_gates [find_inst $inst_name]] >= 0} {
    foreach name $nets {
      dict set core_clock_nets $name 1
    }
    if {[lsearch -exact $nets [$tap_net getName]] < 0} {
      fail "the tap [$tap_net getName] is no clock net of the same function as the gate's clock"
    }
    continue
  }
  join_nearest [find_inst $inst_name] $pin $nets
}

# Scan enable: the nets on the scan enable pins of base cells.
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [lsearch -exact $new_cells $inst] < 0
      && ![string match spare_* [$inst getName]]} {
    dict set scan_enable_nets [[$iterm getNet] getName] 1
  }
}
foreach held $patch_held {
  lassign $held inst_name pin net_name
  if {$pin != "SCE"} {
    fail "held pin $inst_name/$pin is no scan enable"
  }
}
foreach inst [concat $new_flops $clock_gates] {
  join_nearest $inst SCE [dict keys $scan_enable_nets]
}

# SCAN CHAINS
# Each chain is walked from its scan_in pad: a flop's scan input comes from the
# flop before through buffers, delay cells or a lockup latch at most.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && $nets != {}} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin == "SCD"} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|inv_|dllrq)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    if {$found != {}} {
      return $found
    }
    set nets $further
  }
  return {}
}

set chain_of [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set net {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set length 0
  while {$net != {} && $net != "NULL"} {
    set flops [scan_next $net]
    if {[llength $flops] != 1} {
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $chain_of [$flop getName]]} {
      fail "scan chain $chain runs into [$flop getName] a second time"
    }
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "eco scan: base chains of [join $chain_lengths {, }] flops"

# SCAN CHAIN
# The new flops go into the chain ahead of the nearest base flop on the
# clk_core tree, among chains that stay within scan_balance percent of the
# shortest other chain with them, in a path from the one nearest to that
# flop's scan input.
set xs {}
set ys {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set allowed {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set others [lreplace $chain_lengths $chain $chain]
  set grown [expr {[lindex $chain_lengths $chain] + [llength $new_flops]}]
  if {100.0 * ($grown - [tcl::mathfunc::min {*}$others]) / [tcl::mathfunc::min {*}$others] <= $scan_balance} {
    lappend allowed $chain
  }
}
if {$allowed == {}} {
  fail "no chain takes [llength $new_flops] flops within $scan_balance% of the others"
}
set next {}
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]] || [dict get $chain_of [$inst getName]] ni $allowed} {
    continue
  }
  if {[lsearch -exact $new_cells $inst] >= 0 || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL" || ![dict exists $core_clock_nets [$clock_net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$next == {} || $distance < [lindex $next 0]} {
    set next [list $distance $inst]
  }
}
if {$next == {}} {
  fail "no base flop on the clk_core tree to join the chain at"
}
set next [lindex $next 1]
set chain_input [[$next findITerm SCD] getNet]
set previous_x {}
foreach iterm [$chain_input getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] previous_x previous_y
  }
}
if {$previous_x == {}} {
  lassign [$next getLocation] previous_x previous_y
}
set order {}
set left $new_flops
set x $previous_x
set y $previous_y
while {$left != {}} {
  set nearest {}
  foreach inst $left {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest == {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set inst [lindex $nearest 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  lassign [$inst getLocation] x y
}
set data $chain_input
foreach inst $order {
  [$inst findITerm SCD] connect $data
  dict set touched [$data getName] 1
  set data [[$inst findITerm Q] getNet]
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $data
dict set touched [$data getName] 1
puts "eco scan: [llength $order] flops into chain [dict get $chain_of [$next getName]] ahead of [$next getName],\
  from [[lindex $order 0] getName]"
set listing [open $stage_dir/scan_join.txt w]
puts $listing "[$next getName] [llength $order]"
close $listing

# UNCONNECTED PINS
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] == "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# ROUTING
# Only nets that gained or lost a pin lose their wires and are routed again,
# on the signal layers, so the supply grid on the top metals stays as it is.
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets to route: [dict size $touched]"
global_route -end_incremental
set_thread_count $route_thread_count
detailed_route \
  -output_drc $stage_dir/drc_edit.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/antenna_edit.rpt]
puts "eco antenna violations: $antenna_count"

# OUTPUTS
set listing [open $stage_dir/touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
set listing [open $stage_dir/removed_fill.txt w]
puts $listing [join $removed_fill \n]
close $listing
write_db $stage_dir/round0.odb
write_def $stage_dir/round0.def
puts "eco edit: [llength $new_cells] cells added, [llength $removed_fill] fill cells gave way"
