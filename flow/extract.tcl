source flow/settings.tcl
set_thread_count 1

foreach name {EXTRACT_DEF EXTRACT_CORNER EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances as sign-off sets them, since the kit's rules hold none.
foreach {layer ohms} $extraction_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules

# The kit's rules are nominal. Sign-off scales all capacitance by the unit in
# the SPEF header, by the spread of the kit's other rule sets.
set raw $::env(EXTRACT_SPEF).raw
write_spef $raw
set scale [dict get $extraction_capacitance_scale $::env(EXTRACT_CORNER)]
set in [open $raw]
set out [open $::env(EXTRACT_SPEF) w]
set done 0
while {[gets $in line] >= 0} {
  if {!$done && $line == "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    set done 1
  }
  puts $out $line
}
close $in
close $out
file delete $raw
if {!$done} {
  puts "FAIL: no capacitance unit line in the extracted SPEF"
  exit 1
}
