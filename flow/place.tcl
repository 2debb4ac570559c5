source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/spares/dcu.odb
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
source flow/rc_estimate.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -late [expr {1.0 + $timing_derate}]
set_timing_derate -early [expr {1.0 - $timing_derate}]

# GLOBAL PLACEMENT
# The first pass only gives the flops a place for stitching. It is not timing
# driven because that buffers and resizes, which would hide the scan_out gates.
global_placement -density $place_density -random_seed $random_seed

source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $random_seed

# CHECKS
# Every fault is listed, and the stage stops before it writes a database.
proc stop_on_faults {faults} {
  if {[llength $faults] == 0} {
    return
  }
  foreach fault $faults {
    puts "placement check: $fault"
  }
  exit 1
}

file mkdir $build_dir/place
set faults {}

# An SDC line that matches nothing is only a warning as the SDC is read.
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\]} $sdc_messages]
if {$sdc_warnings > 0} {
  lappend faults "$sdc_warnings warnings while $::env(SDC) was read"
}

# Endpoints are counted with the SDC as sign-off reads it, with scan_en held
# low, because a free scan_en leaves every scan enable pin unconstrained. An end
# that only a set_max_delay bounds, and the port of a forwarded clock, count as
# constrained.
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(SDC)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set listed 0
set reported 0
set listing 0
foreach line [split $setup_messages \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> reported]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listing 0
    continue
  }
  incr listed
  if {$name in $clock_ports} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set end [get_ports -quiet $pattern]
  if {[llength $end] == 0} {
    set end [get_pins -quiet $pattern]
  }
  if {[llength $end] == 0 || [llength [find_timing_paths -to $end -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {$listed != $reported} {
  lappend faults "$reported unconstrained endpoints reported, $listed of them read"
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC)

# Macros lie inside the core, on the manufacturing grid, and apart.
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] is not inside the core"
  }
  foreach coordinate [list {*}[$inst getLocation] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid != 0} {
      lappend faults "[$inst getName] is off the manufacturing grid of $grid database units"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
stop_on_faults $faults

# REPAIR
# The scan enable and the new chain nets get their buffer trees here.
estimate_parasitics -placement
repair_design

# TIE CELLS
# repair_design gives every constant pin a tie cell of its own, about 1,300 of
# them on the SRAMs' test, mask and delay pins. Ties whose loads lie within
# tie_share_reach of each other share one cell again, up to the kit's fanout
# limit, and their nets are kept from later repairs, which would split them
# again. The spare islands keep their own ties.
set tie_count_before 0
set tie_count_after 0
foreach {master pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set box [[$load getInst] getBBox]
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ties [list $inst $net $load $x $y]
  }
  incr tie_count_before [llength $ties]
  set ties [lsort -integer -index 3 [lsort -integer -index 4 $ties]]
  set reach [expr {$tie_share_reach * $dbu}]
  while {[llength $ties] > 0} {
    lassign [lindex $ties 0] keeper keeper_net keeper_load x0 y0
    set ties [lrange $ties 1 end]
    set group [list $keeper_load]
    set rest {}
    foreach tie $ties {
      lassign $tie inst net load x y
      if {[llength $group] < $tie_share_fanout && abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend group $load
      } else {
        lappend rest $tie
      }
    }
    set ties $rest
    incr tie_count_after
    $keeper_net setDoNotTouch 1
  }
}
puts "tie cells shared: $tie_count_before ties for single loads now $tie_count_after"
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# SUPPLY CHECK
# Every supply pin is on a net, and each core supply is one connected grid.
set faults {}
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend faults "$floating supply pins are on no net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $build_dir/place/$supply.grid.rpt} connected] \
      || !$connected} {
    lappend faults "$supply is not one connected grid: $connected"
  }
}
stop_on_faults $faults
puts "placement checks: pass"

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/place/timing.rpt
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/*DOUT*] -group_path_count 5 \
  > $build_dir/place/sram_read.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 \
  > $build_dir/place/reg2reg.rpt
report_worst_slack -max > $build_dir/place/summary.rpt
report_tns >> $build_dir/place/summary.rpt
report_design_area >> $build_dir/place/summary.rpt
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock != ""} {
    puts [format "worst slack %-12s %8.3f" [get_name $clock] [get_property $path slack]]
  }
}

# CONGESTION
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt

write_db $build_dir/place/dcu.odb
write_def $build_dir/place/dcu.def
write_verilog -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters] $build_dir/place/dcu.v
