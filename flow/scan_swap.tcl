source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/floorplan/dcu.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} {
    set scan_en_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_en_net == ""} {
  error "no pad on scan_en"
}

# FLOP SWAP
# The kit's scan flops have the pins of the plain ones plus SCD and SCE, which
# the database cannot swap in place, so each flop is made again under its own name.
# Every flop is swapped, the rx capture flops included, and a flop of a
# pad-side region goes back into its region.
set swapped 0
foreach inst [$block getInsts] {
  set swap [lsearch -exact $scan_swap [[$inst getMaster] getName]]
  if {$swap < 0 || $swap % 2 != 0} {
    continue
  }
  set scan_master [$db findMaster [lindex $scan_swap [expr {$swap + 1}]]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  if {$region != "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}
puts "scan flops: $swapped"

file mkdir $build_dir/scan
write_db $build_dir/scan/dcu.odb
write_def $build_dir/scan/dcu.def
