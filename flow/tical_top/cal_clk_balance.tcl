# cal_clk balance on the routed top, sourced by the timing ECO with the extracted parasitics loaded
# The tree step balances the cal_clk branches with placement parasitics. Routed and extracted, top run 11
# read the partitions' sinks from 516.5 to 573.2 ps at SS, where the tree step had them within 24 ps,
# and global-route parasitics of the same tree did not show the spread either (runs/cal_clk_skew.rst).
# Each branch under a column tap is therefore moved here by whole delay stages, from the extracted
# arrivals, and the ECO then routes the changed nets and repairs timing around them.
source [file join [file dirname [info script]] cal_clk_procs.tcl]
set lane_insertion [lane_cal_insertion $::env(LANE_SLOW_LIB)]

# the last stage of a branch comes out, and its loads go back to the stage's input net
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set branches {}
set stages {}
foreach k {0 1 2 3 4 5 6 7 regs retime} {
  collect_column $block $k
}

# the timing graph is built before pin arrivals are read
set_case_analysis 0 [get_ports {test_mode scan_en}]
find_timing_paths -path_delay max -group_path_count 1
set windows {}
dict for {name loads} $branches {
  dict set windows $name [branch_window $loads $lane_insertion]
  set count [expr {[dict exists $stages $name] ? [llength [dict get $stages $name]] : 0}]
  puts [format "cal_clk_balance: %-12s %.1f to %.1f ps, %d delay stages" $name {*}[dict get $windows $name] $count]
}

# A BUFx4 stage beside a tap adds about 22.5 ps at SS (top run 11's setup report). The column branches
# move by whole stages to the target that leaves their mid-points closest together, a branch giving
# up at most the stages it has. No sink may end later than the latest one does now, so insertion does
# not grow.
set stage_delay 22.5
set ceiling 0.0
dict for {name window} $windows {
  set ceiling [expr {max($ceiling, [lindex $window 1])}]
}
set columns {}
dict for {name window} $windows {
  if {[regexp {^(lane|tree)_([0-7]|retime)$} $name]} {
    dict set columns $name [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
  }
}
proc stage_moves {columns stages target stage_delay} {
  set moves {}
  dict for {name mid} $columns {
    set count [expr {round(($target - $mid) / $stage_delay)}]
    set have [expr {[dict exists $stages $name] ? [llength [dict get $stages $name]] : 0}]
    dict set moves $name [expr {max($count, -$have)}]
  }
  return $moves
}
set best {}
foreach target [lsort -real [dict values $columns]] {
  set moves [stage_moves $columns $stages $target $stage_delay]
  set mids {}
  set latest 0.0
  set edits 0
  dict for {name mid} $columns {
    set moved [expr {[dict get $moves $name] * $stage_delay}]
    lappend mids [expr {$mid + $moved}]
    set latest [expr {max($latest, [lindex [dict get $windows $name] 1] + $moved)}]
    incr edits [expr {abs([dict get $moves $name])}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  if {$latest > $ceiling + 1.0} {
    continue
  }
  if {$best eq "" || $spread < [lindex $best 0] - 1.0 || ($spread < [lindex $best 0] + 1.0 && $edits < [lindex $best 1])} {
    set best [list $spread $edits $target $moves]
  }
}
if {$best eq ""} {
  error "cal_clk_balance: no target keeps the latest sink within [format %.1f $ceiling] ps"
}
lassign $best spread edits target moves
puts [format "cal_clk_balance: target %.1f ps, column mid-points within %.1f ps, %d stage moves" $target $spread $edits]

# An SRAM follows its column to 40 to 62.5 ps ahead of the column's earliest flop, and the top
# registers follow the columns 45 ps ahead.
foreach k {0 1 2 3 4 5 6 7} {
  set first [expr {[lindex [dict get $windows tree_$k] 0] + [dict get $moves tree_$k] * $stage_delay}]
  set sram [lindex [dict get $windows sram_$k] 0]
  set have [expr {[dict exists $stages sram_$k] ? [llength [dict get $stages sram_$k]] : 0}]
  dict set moves sram_$k [expr {max(int(floor(($first - 40.0 - $sram) / $stage_delay)), -$have)}]
}
set regs [expr {([lindex [dict get $windows tree_regs] 0] + [lindex [dict get $windows tree_regs] 1]) / 2}]
set have [expr {[dict exists $stages tree_regs] ? [llength [dict get $stages tree_regs]] : 0}]
dict set moves tree_regs [expr {max(round(($target - 45.0 - $regs) / $stage_delay), -$have)}]

set added 0
set removed 0
dict for {name count} $moves {
  for {set step 0} {$step < -$count} {incr step} {
    remove_stage [lindex [dict get $stages $name] end-$step]
    incr removed
  }
  for {set step 1} {$step <= $count} {incr step} {
    delay_branch $block [dict get $branches $name] cal_clk_delay_${name}_eco$step
    incr added
  }
  if {$count != 0} {
    puts "cal_clk_balance: $name [format %+d $count] stages"
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
puts "cal_clk_balance: $added delay stages added, $removed removed"
