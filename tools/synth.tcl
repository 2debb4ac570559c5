lassign $argv file_list sdc_file out_dir top
if {$top eq ""} {
  set top dcu
}
set_thread_count 4

# LIBRARIES
# The standard cells come first, since the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Pads are placed by hand, and the layout swaps in the scan flops itself.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(//|#).*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_slang -top $top {*}$sources

# REGISTERS
# Every register of the RTL keeps its own flip-flop, under its own name and polarity, so the netlist pairs with the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc $sdc_file

# The forwarded clock reaches the tx_clk pin through its own output pad, about 4.6 ns at the slow corner with the board
# load. Synthesis takes clocks as ideal, so without this the transmit outputs would look 4.6 ns late.
if {[get_clocks -quiet tx_clk] ne ""} {
  set_clock_latency -source 4.6 [get_clocks tx_clk]
}

# Synthesis would time rst_n through the test bypass of the reset synchronizers to every flop and aim the whole clock at
# that path. Nothing there can be optimized: function releases the reset from the synchronizers, and layout builds the tree.
if {[get_ports -quiet rst_n] ne ""} {
  set_false_path -from [get_ports rst_n]
}

# Kit cells placed in the RTL (clock gates, clock muxes, pads) stay as instantiated, also where an output looks constant.
set_dont_touch [get_cells -quiet {*.u_cell u_cell u_pad_* g_pad_*}]

# SYNTHESIS
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# CELLS BY UNIT
# Named cells go to the unit in their name: the units of dcu_core, one level deeper inside the correction path, and the
# pads. Gates have made-up names, so each one goes to the unit whose registers, macros or pads it feeds, or to shared
# when it feeds several.
set unit_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string index $name 0] eq "_"} {
    continue
  }
  set levels [split $name .]
  set depth 1
  if {[lindex $levels 0] eq "u_core" && [llength $levels] > 2} {
    set depth [expr {[lindex $levels 1] eq "u_corr" && [llength $levels] > 3 ? 3 : 2}]
  }
  set unit [join [lrange $levels 0 $depth-1] .]
  if {[string match u_pad_* $unit] || [string match g_pad_* $unit]} {
    set unit pads
  }
  dict lappend unit_cells $unit $cell
}

set gate_unit {}
dict for {unit cells} $unit_cells {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach gate [get_fanin -to $pins -only_cells] {
    set name [get_full_name $gate]
    if {[string index $name 0] ne "_"} {
      continue
    }
    if {[dict exists $gate_unit $name] && [dict get $gate_unit $name] ne $unit} {
      dict set gate_unit $name shared
    } else {
      dict set gate_unit $name $unit
    }
  }
}

set rows {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string index $name 0] ne "_"} {
    continue
  }
  set unit other
  if {[dict exists $gate_unit $name]} {
    set unit [dict get $gate_unit $name]
  }
  dict lappend unit_cells $unit $cell
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-32s %8s %8s %8s %14s" unit cells flops macros area_um2]
set totals {0 0 0 0.0}
foreach unit [lsort [dict keys $unit_cells]] {
  set cells 0
  set flops 0
  set macros 0
  set area 0.0
  foreach cell [dict get $unit_cells $unit] {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
      incr macros
    } elseif {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      incr flops
    }
  }
  puts $report [format "%-32s %8d %8d %8d %14.1f" $unit $cells $flops $macros $area]
  set totals [lmap total $totals value [list $cells $flops $macros $area] {expr {$total + $value}}]
}
puts $report [format "%-32s %8d %8d %8d %14.1f" total {*}$totals]
close $report
