source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# parasitics of the routed wires at every corner
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# setup at the slow corner, hold at the fast corner, slew at both
proc report_corners {stage} {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  foreach {corner delay check} [list $slow max setup $fast min hold] {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    set path ""
    if {[llength $worst]} {
      set end [lindex $worst 0]
      set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      set slack [get_property $end slack]
    } else {
      set slack INF
    }
    puts [format "timing_eco: %s %s %s worst %s ps, %d failing endpoints, total %.1f ps, %s" \
      $stage $corner $check $slack [llength $ends] $total $path]
  }
  foreach corner [list $slow $fast] {
    set file $::env(REPORTS_DIR)/timing_eco_${stage}_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $file
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr count
      }
    }
    close $channel
    puts "timing_eco: $stage $corner slew $count pins over the limit"
  }
}

# each net's pins with their cells' masters and places, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set spef_before $::env(OBJECTS_DIR)/5_2_timing_eco_before.spef
if {![file exists $spef_before] || [file mtime $spef_before] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
  error "timing_eco: 5_2_timing_eco_before.spef is missing or older than 5_2_route.odb"
}
read_parasitics $spef_before
report_corners before

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures_before [net_signatures $block]
# -allow_congestion: with congestion left, the incremental global routing would take the wires of every
# net that runs over an overflowed GCell edge and route it again (runs/timing_eco.rst, seventh attempt).
global_route -start_incremental -allow_congestion

# clock edits of the level, ahead of the repair
if {[info exists ::env(TIMING_ECO_CLOCK_TCL)]} {
  source $::env(TIMING_ECO_CLOCK_TCL)
}

# electrical limits first, then setup at the slow corner and hold at the fast one
set setup_margin [expr {[info exists ::env(TIMING_ECO_SETUP_MARGIN)] ? $::env(TIMING_ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(TIMING_ECO_HOLD_MARGIN)] ? $::env(TIMING_ECO_HOLD_MARGIN) : 10}]
set slew_margin [expr {[info exists ::env(TIMING_ECO_SLEW_MARGIN)] ? $::env(TIMING_ECO_SLEW_MARGIN) : 10}]
set cap_margin [expr {[info exists ::env(TIMING_ECO_CAP_MARGIN)] ? $::env(TIMING_ECO_CAP_MARGIN) : 10}]
# TIMING_ECO_REPAIR = split mends only slew, by buffers placed with insert_buffer and no trial move: a net
# with a pin over the limit at the slow corner gets a BUFx4 (SLVT) beside its driver when it has at most 12
# loads, and one at the middle of its farther half of loads otherwise. The default, resizer, runs the
# resizer's repair_design and repair_timing.
set repair_mode [expr {[info exists ::env(TIMING_ECO_REPAIR)] ? $::env(TIMING_ECO_REPAIR) : "resizer"}]
proc split_slew_nets {} {
  set slow [lindex $::env(CORNERS) 0]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $slow
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set dinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$dinst getLocation] dx dy
    if {[llength $loads] <= 12} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
        -buffer_name slew_split_$count -net_name slew_split_net_$count
      puts "timing_eco: slew net $name, [llength $loads] loads, buffer beside its driver"
    } else {
      set ranked {}
      foreach pin $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
      }
      set ranked [lsort -real -index 0 $ranked]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach item $far {
        lappend pins [lindex $item 1]
        set sx [expr {$sx + [lindex $item 2]}]
        set sy [expr {$sy + [lindex $item 3]}]
      }
      set cx [ord::dbu_to_microns [expr {round($sx / [llength $far])}]]
      set cy [ord::dbu_to_microns [expr {round($sy / [llength $far])}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins $pins -location [list $cx $cy] \
        -buffer_name slew_split_$count -net_name slew_split_net_$count
      puts "timing_eco: slew net $name, [llength $loads] loads, buffer for the farther [llength $pins] at ($cx, $cy)"
    }
    incr count
  }
  return $count
}
if {$repair_mode eq "split"} {
  puts "timing_eco: [split_slew_nets] slew nets split"
} elseif {$repair_mode eq "resizer"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
} else {
  error "timing_eco: TIMING_ECO_REPAIR is $repair_mode, not resizer or split"
}

# Cells that the repair left alone are locked, so that legalizing moves only new and resized cells
# and the wires of every other net stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set hold_area 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight]}]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "timing_eco: %d cells added, %.2f um2 of them hold buffers named hold*" \
  $added [expr {double($hold_area) / $dbu / $dbu}]]

# new and changed nets lose their wires, and the router takes them from the new guides
set rerouted 0
set to_route {}
set signatures_after [net_signatures $block]
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set to_route $name 1
  incr rerouted
}
puts "timing_eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_timing_eco.rpt

# Track assignment lays every guided net again, over wires that the router then keeps, so only the
# nets to route keep their guides. Without -allow_congestion, the incremental global routing also took the
# wires of nets whose pins are as before: in lane run 22, 70 such nets with the resizer's repair and 43 with
# four buffers put in by insert_buffer alone, which the stage had left with neither wire nor guide, so that
# the router stopped on them. Should a net still lose its wire, it keeps its guides and is routed again too.
set unwired 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set to_route $name 1
      incr unwired
      continue
    }
    $net clearGuides
  }
}
puts "timing_eco: $unwired nets with unchanged pins lost their wires in the incremental global routing and are routed again"

# repaired placement, kept for a rerun of the routing alone
orfs_write_db $::env(RESULTS_DIR)/5_2_timing_eco_placed.odb

# The router's schedule widens its repair boxes at the 17th iteration, where a nearly clean count rises
# again (runs/timing_eco.rst), so TIMING_ECO_END_ITERATION can stop it earlier.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_timing_eco_drc.rpt -verbose 1]
if {[info exists ::env(TIMING_ECO_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(TIMING_ECO_END_ITERATION)
} elseif {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The tree's nets carry the tree builder's non-default rule (double spacing). Read back from the database,
# their wires break it beside the cells' pins and the rails, where the routing that laid them ended with no
# marker, and the router stands on those markers in every iteration, which it cannot mend: 127 metal
# spacing markers on the top's clock nets (runs/timing_eco.rst). A net that is not routed again keeps its
# wires, so it leaves its rule for this routing and gets it back after.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $to_route [$net getName]]} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "timing_eco: [llength $ruled] nets that are not routed again leave their non-default rule for the routing"

set start [clock seconds]
detailed_route {*}$route_args
foreach pair $ruled {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
set channel [open $::env(REPORTS_DIR)/5_2_timing_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts [format "timing_eco: detailed routing took %.1f min and left %d violations" \
  [expr {([clock seconds] - $start) / 60.0}] $violations]

if {$fillers > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

if {![design_is_routed]} {
  error "timing_eco: the design has unrouted nets"
}

# Extraction re-encodes the wires, so the database is written before it and never after.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_timing_eco_after.spef
read_parasitics $::env(OBJECTS_DIR)/5_2_timing_eco_after.spef
report_corners after
puts "timing_eco: wrote 5_2_route.odb"
