source flow/settings.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
read_db $build_dir/post_route/dcu.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement

set stage_dir $build_dir/fill
file mkdir $stage_dir
write_db $stage_dir/dcu.odb
write_def $stage_dir/dcu.def
