source flow/settings.tcl
set_thread_count $thread_count

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(VIEWS_LAYOUT)/final/dcu.odb
set views_dir $::env(VIEWS_DIR)

# NETLISTS
# The plain netlist leaves out the cells without logic, as the final stage's
# does. The netlist with supplies keeps every instance of the GDS.
write_verilog \
  -remove_cells [list $bondpad_master $corner_master {*}$io_filler_masters {*}$fill_cells] \
  $views_dir/dcu.v
write_verilog -include_pwr_gnd $views_dir/dcu_pwr.v

# ABSTRACT
write_abstract_lef $views_dir/dcu.lef
