# The flow's own view of the slew limit at one stage: the worst slew pins at SS and, for each net that
# drives them, its driver, its loads and their spread, with the parasitics that the flow's repair
# used at that stage (placement estimate before global routing, the global routes after it, the
# extracted SPEF once routed). Sign-off's slew check reads the routed and extracted layout; the gap
# between the two is recorded in runs/slew_margin.rst. It serves both levels.
#
# REPORT_ODB names the stage database in the results folder; SLEW_DRIVERS, if set, adds the nets that
# those instances drive.
# In the global routing step (POST_GLOBAL_ROUTE_TCL) it reads the session's own routes and parasitics,
# those that the flow's last repair saw; run alone (make lane-slew-report, top-slew-report) it loads
# REPORT_ODB and estimates them again.
if {[info exists ::env(REPORT_ODB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set odb [file tail $::env(REPORT_ODB)]
  load_design $odb [string map {.odb .sdc} $odb]
  set ::clock_tree_built 1
  source [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : $::env(TOP_SDC)}]
  set stage [string index $odb 0]
  if {$stage >= 4} {
    set_propagated_clock [all_clocks]
  }
  set spef [file rootname $::env(REPORT_ODB)].spef
  if {[file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set source "extracted ([file tail $spef])"
  } elseif {$stage >= 5} {
    # The global routes are not kept in the database: route again from its placement. These routes
    # are not the flow's own, which were made before its repair and then patched incrementally.
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set source "global routes made again"
  } else {
    estimate_parasitics -placement
    set source "placement estimate"
  }
} else {
  set odb "the global routing step"
  set stage 5
  set source "the flow's own global routes"
}
puts "slew_report: $odb, parasitics from $source"

set block [ord::get_db_block]
# the cells' default_max_transition at SS, which sign-off's slew check applies
set limit 320.0
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# worst slew pins at SS; before the tree the clocks are ideal, so clock pins are left out there
report_check_types -max_slew -violators -scene slow
set pins {}
set net_objects {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {$stage < 4 && [get_property $pin is_clock]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  lappend pins [list [pin_slew $pin] [get_full_name $pin] [get_full_name $net]]
  dict set net_objects [get_full_name $net] $net
}
set pins [lsort -real -decreasing -index 0 $pins]
set nets {}
if {[info exists ::env(SLEW_DRIVERS)]} {
  foreach name $::env(SLEW_DRIVERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "slew_report: instance $name not found"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "slew_report: worst 20 input pins at SS"
foreach entry [lrange $pins 0 19] {
  lassign $entry slew pin net
  puts [format "slew_report: pin %-40s %6.1f ps  net %s" $pin $slew $net]
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}

# each net: driver, loads, bounding box of its pins and the slew at its worst load
foreach name $nets {
  if {[dict exists $net_objects $name]} {
    set net [dict get $net_objects $name]
  } else {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq ""} {
    puts "slew_report: net $name not found"
    continue
  }
  set dbnet [sta::sta_to_db_net $net]
  set driver "port"
  set cell "-"
  set loads 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set cell [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  set worst 0.0
  foreach entry $pins {
    if {[lindex $entry 2] eq $name} {
      set worst [expr {max($worst, [lindex $entry 0])}]
    }
  }
  set box [$dbnet getTermBBox]
  puts [format "slew_report: net %-28s driver %-28s %-20s %3d loads, pins over %5.1f x %5.1f um, worst load %6.1f ps (limit %.1f)" \
    $name $driver $cell $loads [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]] $worst $limit]
}
