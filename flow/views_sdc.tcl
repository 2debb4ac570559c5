source flow/settings.tcl
set_thread_count $thread_count

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(VIEWS_LAYOUT)/final/dcu.odb

# Names of the written SDC are those of the final netlist. Scan enable is held
# low in function, as sign-off holds it.
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $::env(VIEWS_DIR)/dcu_$mode.sdc
