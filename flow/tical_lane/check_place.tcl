source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# Every object query of the constraints must find something. The written-back SDC of the flow drops
# names that matched nothing, so the source files are read here.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::found_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::found_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc_dir [file dirname $::env(SDC_FILE)]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# unclocked registers, unconstrained endpoints and loops
# The timer lists an endpoint that only a set_max_delay from an unclocked pin reaches, so those
# are taken back. Scan inputs stay open until the chains are stitched, so an SI pin without a net
# is left out too.
foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set message [lindex $finding 0]
  set pins {}
  foreach name [lrange $finding 1 end] {
    if {[regexp {/SI$} $name] && [[sta::sta_to_db_pin [::found_get_pins $name]] getNet] eq "NULL"} {
      continue
    }
    lappend pins $name
  }
  if {[llength $pins] && [string match "*unconstrained endpoints*" $message]} {
    set bounded {}
    foreach path [find_timing_paths -to [::found_get_pins $pins] -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
      dict set bounded [get_full_name [get_property $path endpoint]] 1
    }
    set pins [lmap name $pins {
      if {[dict exists $bounded $name]} {
        continue
      }
      set name
    }]
  }
  if {[llength $pins]} {
    lappend failures "$message [llength $pins]: [lrange $pins 0 9]"
  }
}

# legal placement, macros inside the core
set block [ord::get_db_block]
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is illegal: $message"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is unplaced or outside the core"
  }
}

# every supply pin on a supply net, every supply net with a pin of the block
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend failures "supply net [$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    lappend failures "supply net [$net getName] has unconnected grid shapes or cells"
  }
}

# slack per path group, setup at the slow corner and hold at the fast one
set report [open $::env(REPORTS_DIR)/3_place_slack.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} corner {slow fast} {
    set worst inf
    foreach path [find_timing_paths -path_group $name -path_delay $side -corner $corner] {
      set worst [get_property $path slack]
    }
    set total 0.0
    set ends [find_timing_paths -path_group $name -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $ends {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "%-9s %-5s %-5s wns %9s tns %10.1f failing %d" $name $side $corner [expr {$worst eq "inf" ? "none" : [format %.1f $worst]}] $total [llength $ends]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_slack.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_hold.rpt
report_design_area

# both modes name only what exists
set named [llength $unmatched]
foreach mode {func shift} {
  read_sdc $sdc_dir/tical_lane_$mode.sdc
}
foreach item [lrange $unmatched $named end] {
  lappend failures "constraint matches nothing: $item"
}


if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: placed lane is constrained, legal and supplied"
