source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set scratch_dir $::env(SCRATCH_DIR)

foreach lib [dict get $corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_LAYOUT)/final/dcu.odb
read_spef $views_dir/dcu_$corner.spef

# FUNCTION MODE WITHOUT DRIVING CELLS
# The model writer counts a driving cell into every arc, and the integrating
# design sets its own. The board's driving cell is dropped from a scratch copy
# of the SDC for that reason.
set source [open constraints/func.sdc]
set model_sdc $scratch_dir/func_model_$corner.sdc
set sdc [open $model_sdc w]
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    puts -nonewline $sdc $command
  }
  set command ""
}
close $source
close $sdc
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# LIBERTY MODEL
write_timing_model -library_name dcu_$corner -cell_name dcu $views_dir/dcu_$corner.lib
