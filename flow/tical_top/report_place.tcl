source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_6_report_place.txt w]

# setup slack by capture clock at the slow corner
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -corner slow]
  set wns [expr {[llength $worst] ? [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]] : "none"}]

  # each search frees the paths of the one before, so they are summed at once
  set failing [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack] * 1e12}]
  }
  puts $report [format "clock %-10s wns %8s ps  tns %10.1f ps  failing %d" $name $wns $tns [llength $failing]]
}

# macros: inside the die, on the M4 and M5 track pitch, fixed, apart
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set problems {}
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {$x % 48 || $y % 48} {
    lappend problems "off the 48 nm track pitch"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  incr faults [llength $problems]
  puts $report [format "macro %-28s %-4s (%.3f, %.3f) %s" [$inst getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $problems] ? [join $problems ", "] : "legal"}]]
}
puts $report "macro faults $faults"

# cells and area outside the macros
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "cells %d  area %.1f um2" $cells $area]
close $report

report_design_area
check_placement -verbose
puts [exec cat $::env(REPORTS_DIR)/3_6_report_place.txt]
