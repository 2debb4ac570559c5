source flow/settings.tcl
source flow/eco_settings.tcl
source flow/extract_corners.tcl

# CHANGE ON ALL LAYERS
# The edit session joins the patch to the base and routes it. Each round then
# extracts both corners in sessions of their own, as sign-off does, and
# repairs hold on the change's nets in a third, until hold is met.
set stage_dir $::env(ECO_OUT)
file mkdir $stage_dir
file delete -force $stage_dir/clean $stage_dir/dcu.odb $stage_dir/dcu.def

proc session {log script variables} {
  foreach {name value} $variables {
    set ::env($name) $value
  }
  if {[catch {exec [info nameofexecutable] -exit $script > $log 2>@1}]} {
    puts "FAIL: $script stopped, see $log"
    puts [exec tail -n 5 $log]
    exit 1
  }
}

session $stage_dir/edit.log flow/eco_all_edit.tcl {}
puts [exec grep -E {^eco (clock|scan|nets|antenna|edit)} $stage_dir/edit.log]
set database $stage_dir/round0.odb
for {set round 0} {$round <= $eco_repair_rounds} {incr round} {
  extract_corners [file rootname $database].def $stage_dir
  set next $stage_dir/round[expr {$round + 1}].odb
  session $stage_dir/round_$round.log flow/eco_all_round.tcl [list ROUND $round REPAIR_DB $database REPAIR_OUT $next]
  puts [exec grep -E {^eco (round|cells)} $stage_dir/round_$round.log]
  if {[file exists $stage_dir/clean]} {
    break
  }
  set database $next
}
if {![file exists $stage_dir/clean]} {
  puts "FAIL: hold still missed on the change after $eco_repair_rounds rounds"
  exit 1
}
puts "eco: done"
