source flow/settings.tcl
set_thread_count $thread_count

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {DESIGN OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN)
if {![file isfile $design]} {
  stop "no database $design"
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENDPOINT CLASSES
# As in the hold comparison: a scan link ends on a flop's SCD or a lockup
# latch's D, an SRAM input on a macro pin, anything else is other.
proc endpoint_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] in $::sram_masters} {
    return sram
  }
  if {$pin == "SCD" || ([$master getName] == $::lockup_latch_master && $pin == "D")} {
    return scan
  }
  return other
}

# Loads are followed through combinational cells, repair buffers and other
# delay cells up to the first register, latch, macro or port.
proc endpoints_of {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend ends [list port:[$net getName] other]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] == "PAD"} {
          lappend ends [list [$next getName]/[[$load getMTerm] getName] [endpoint_class $load]]
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $ends
}

# HOLD CELLS
# The repair names its cells hold<N>, on delay gates and buffers.
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dlygate* $master] && ![string match sg13g2_buf_* $master]} {
      stop "[$inst getName] is a $master, not a delay cell or buffer"
    }
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  stop "no hold cells in $design"
}

set out [open $::env(OUT) w]
puts $out [join {cell master area_um2 class endpoints first_endpoint} \t]
array set count {}
array set area_sum {}
array set reached {}
set stranded {}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set ends [endpoints_of $inst]
  if {$ends == {}} {
    lappend stranded [$inst getName]
    continue
  }
  set classes [lsort -unique [lmap end $ends {lindex $end 1}]]
  set class [join $classes +]
  puts $out [join [list [$inst getName] [$master getName] [format %.2f $area] $class \
    [llength $ends] [lindex $ends 0 0]] \t]
  incr count($class)
  foreach end $ends {
    set reached($class,[lindex $end 0]) 1
  }
  incr count($class,[$master getName])
  set area_sum($class) [expr {[info exists area_sum($class)] ? $area_sum($class) + $area : $area}]
}
close $out
if {$stranded != {}} {
  stop "[llength $stranded] hold cells reach no endpoint, for example [lindex $stranded 0]"
}

# SUMMARY
set masters [lsort -unique [lmap inst $cells {[$inst getMaster] getName}]]
puts "database $design: [llength $cells] hold cells"
puts [format "%-16s %6s %9s %10s  %s" class cells endpoints "area um2" [join $masters "  "]]
set classes {}
foreach class [concat {scan sram other} [lsort [array names area_sum *+*]]] {
  if {[info exists area_sum($class)]} {
    lappend classes $class
  }
}
set total 0.0
foreach class $classes {
  set split [lmap master $masters {expr {[info exists count($class,$master)] ? $count($class,$master) : 0}}]
  puts [format "%-16s %6d %9d %10.1f  %s" $class $count($class) [llength [array names reached $class,*]] \
    $area_sum($class) $split]
  set total [expr {$total + $area_sum($class)}]
}
puts [format "%-16s %6d %9s %10.1f" all [llength $cells] "" $total]
