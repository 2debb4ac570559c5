# CLOCK OF EACH FLOP
# In shift mode every clock comes from clk_core, but each clock mux output is a
# tree of its own. Gated clocks count as their master's tree.
proc clock_tree {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver == ""} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set inst [$driver getInst]
    if {[$inst isPad] || [string match *_clk_mux.u_cell [$inst getName]]} {
      return [list [$inst getName] $inverted]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input == "NULL"} {
      error "clock of [[$iterm getInst] getName] passes [$inst getName]"
    }
    set net [$input getNet]
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "no pad on $port"
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] == "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

set scan_masters {}
foreach {plain scan} $scan_swap {
  lappend scan_masters $scan
}
set core [$block getCoreArea]
set scan_stripe [expr {round(60 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }

  # Spare flops have their clock tied and stay off the chains until an ECO takes one.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set tree [clock_tree [$inst findITerm CLK]]
  set tree_of([$inst getName]) $tree
  lassign [$inst getLocation] x y
  set stripe [expr {($y - [$core yMin]) / $scan_stripe}]
  if {$stripe % 2} {
    set x [expr {[$core xMax] - $x}]
  }
  lappend flops [list $inst $tree [expr {$stripe * 100000000 + $x}]]
  incr tree_size($tree)
}

# CHAIN ORDER
# The largest tree (clk_core) fills the chains. Each smaller tree heads a chain
# of its own, so every change of tree is into clk_core, a crossing that the
# function constraints already bound. Within a tree the flops go in a
# serpentine over the core.
set tree_keys {}
foreach tree [array names tree_size] {
  lappend tree_keys [list $tree [expr {![lindex $tree 1]}] $tree_size($tree)]
}
set trees {}
foreach key [lsort -integer -index 1 [lsort -integer -index 2 $tree_keys]] {
  lappend trees [lindex $key 0]
}
foreach tree $trees {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 1] == $tree} {
      lappend members $flop
    }
  }
  set tree_order($tree) {}
  foreach flop [lsort -integer -index 2 $members] {
    lappend tree_order($tree) [lindex $flop 0]
  }
  puts "scan tree $tree: $tree_size($tree) flops"
}

set main_tree [lindex $trees end]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_order($chain) {}
}
set chain 0
foreach tree [lrange $trees 0 end-1] {
  lappend chain_order($chain) {*}$tree_order($tree)
  set chain [expr {($chain + 1) % $scan_chain_count}]
}
set flop_count [llength $flops]
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {($chain + 1) * $flop_count / $scan_chain_count - $chain * $flop_count / $scan_chain_count}]
  set share [expr {$length - [llength $chain_order($chain)]}]
  lappend chain_order($chain) {*}[lrange $tree_order($main_tree) $next [expr {$next + $share - 1}]]
  incr next $share
}

# STITCHING
# Each chain runs from scan_in[i] into the AND gate that drives scan_out[i].
# A lockup latch, open while its clock is low, holds the data across a change
# of tree after a rising-edge flop. After a falling-edge flop the half period
# to the next rising edge does the same.
set tie_master [$db findMaster $tie_high_master]
set latch_master [$db findMaster $lockup_latch_master]
set lockup_count 0
set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members $chain_order($chain)

  # A chain must not end on the first stage of a synchronizer.
  set end [expr {[llength $members] - 1}]
  while {1} {
    set tail [lindex $members $end]
    set data_driver [net_driver [[$tail findITerm D] getNet]]
    if {$data_driver == "" || ![info exists tree_of([[$data_driver getInst] getName])] \
        || $tree_of([[$data_driver getInst] getName]) == $tree_of([$tail getName])} {
      break
    }
    incr end -1
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set scan_in_net [pad_net $block scan_in\[$chain\] p2c]
  [[lindex $members 0] findITerm SCD] connect $scan_in_net
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    set data [output_net $block $previous]
    set tree $tree_of([$previous getName])
    if {$tree != $tree_of([$inst getName]) && ![lindex $tree 1]} {
      set name "scan_lockup_${chain}_$lockup_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$tie findITerm L_HI] connect [odb::dbNet_create $block "${name}_reset_b"]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      set data [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $data
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr lockup_count
    }
    [$inst findITerm SCD] connect $data
    set previous $inst
  }

  set out_gate [[net_driver [pad_net $block scan_out\[$chain\] c2p]] getInst]
  set reconnected 0
  foreach iterm [$out_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == $scan_in_net} {
      $iterm disconnect
      $iterm connect [output_net $block $previous]
      set reconnected 1
    }
  }
  if {!$reconnected} {
    error "scan_out\[$chain\] is not driven by a gate on scan_in\[$chain\]"
  }
  lappend chain_report [list $chain [llength $members] [[lindex $members 0] getName] [$previous getName]]
}
puts "scan chains: $scan_chain_count, $flop_count flops, $lockup_count lockup latches"
foreach line $chain_report {
  puts "scan chain [lindex $line 0]: [lindex $line 1] flops, [lindex $line 2] to [lindex $line 3]"
}
