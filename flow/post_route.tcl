source flow/settings.tcl
source flow/extract_corners.tcl

# ROUNDS
# Each round extracts every corner in a session of its own, as sign-off does,
# and then times and repairs the layout on those parasitics in a third. The
# stage fails if hold is still missed after the last round.
set stage_dir $build_dir/post_route
file mkdir $stage_dir
set database $stage_dir/round0.odb
file copy -force $build_dir/route/dcu.odb $database
file copy -force $build_dir/route/dcu.def [file rootname $database].def
file delete -force $stage_dir/dcu.odb $stage_dir/clean

proc session {log script variables} {
  foreach {name value} $variables {
    set ::env($name) $value
  }
  if {[catch {exec [info nameofexecutable] -exit $script > $log 2>@1}]} {
    puts "FAIL: $script stopped, see $log"
    exit 1
  }
}

for {set round 0} {$round <= $route_repair_rounds} {incr round} {
  extract_corners [file rootname $database].def $stage_dir
  set next $stage_dir/round[expr {$round + 1}].odb
  session $stage_dir/repair_$round.log flow/post_route_repair.tcl [list \
    ROUND $round REPAIR_DB $database REPAIR_OUT $next \
    REPAIR_LAST [expr {$round == $route_repair_rounds}]]
  puts [exec grep -E {^round } $stage_dir/repair_$round.log]
  if {[file exists $stage_dir/clean]} {
    break
  }
  set database $next
}
if {![file exists $stage_dir/clean]} {
  puts "FAIL: hold still missed on the extracted wires after $route_repair_rounds rounds"
  exit 1
}
foreach round [glob -nocomplain $stage_dir/round*.odb $stage_dir/round*.def] {
  file delete $round
}
