# The router's own extraction read the worst fast hold of a signed-off layout
# 12 ps under sign-off's, so OpenROAD extracts, from the DEF, as sign-off does.
proc extract_corners {def out_dir} {
  set pipes {}
  foreach corner {slow fast} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_SPEF) $out_dir/$corner.spef
    file delete -force $out_dir/$corner.spef
    lappend pipes $corner [open "|$::env(OPENROAD) -no_init -exit flow/extract.tcl 2>@1" r]
  }
  foreach {corner pipe} $pipes {
    set log [open $out_dir/extract_$corner.log w]
    puts -nonewline $log [read $pipe]
    close $log
    if {[catch {close $pipe}] || ![file exists $out_dir/$corner.spef]} {
      puts "FAIL: extraction of the $corner corner stopped, see $out_dir/extract_$corner.log"
      exit 1
    }
  }
}
