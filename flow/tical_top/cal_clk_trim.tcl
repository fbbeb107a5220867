# cal_clk SRAM trim on the routed top, by threshold swaps alone.
#
# The tree step hangs each SRAM on its column's tap 45 ps ahead of the column's flops, with placement
# parasitics. Routed and extracted, the SRAMs lead by 38 to 87 ps, and the earliest of them sets the
# cal_clk skew over the top's and the partitions' sinks: 131.2 ps in top run 12, 59.9 ps without the
# SRAMs (runs/cal_clk_skew.rst). This stage first slows the columns whose earliest flop lies too far ahead
# of the latest sink (below, "Columns first"), then moves the SRAMs that lie more than CAL_CLK_TRIM_SKEW ps
# (100 unless set) ahead of the latest sink that is not an SRAM, and only as far as that, each by swapping
# cells of their clock path to a slower flavor (SLVT to LVT, LVT to RVT). A twin has the outline and
# pins of its cell (flow/vt_twins.tcl), so no wire moves and nothing is routed again.
#
# The cells tried for an SRAM are, first, those on its clock path below its column's tap (its own delay
# stages, or the column's stage that cal_clk_rehang.tcl hung it under), and then the cells that clock
# only its column (the tap and the trunk stages above it that feed no other column), which move the
# column's flops and partition with it. A swap is kept only if
# - the SRAM still leads its controller's earliest flop by 40 ps plus CAL_CLK_TRIM_GUARD ps (3 unless set),
#   which input hold at FF asks for (the specification's section Clocks);
# - no sink that is not an SRAM ends later than the latest one did before the stage;
# - worst setup at the slow corner and worst hold at the fast one fall below neither their value before
#   the swap nor VT_ECO_SETUP_PS and VT_ECO_HOLD_PS (3.0 and 2.0 ps unless set), as in the threshold ECO.
# Arrivals are the flow's own, in its merged timing with the partitions' Liberty views, which read the
# SRAMs about 6 ps further ahead of the flops than scripts/clock_insertion.py does over both levels.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. vt_twins.tcl]
source [file join [file dirname [info script]] cal_clk_procs.tcl]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set aim [env_or CAL_CLK_TRIM_SKEW 100.0]
set guard [env_or CAL_CLK_TRIM_GUARD 3.0]
set setup_ps [env_or VT_ECO_SETUP_PS 3.0]
set hold_ps [env_or VT_ECO_HOLD_PS 2.0]

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set spef $::env(OBJECTS_DIR)/5_2_cal_clk_trim.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
  error "cal_clk_trim: 5_2_cal_clk_trim.spef is missing or older than 5_2_route.odb"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set lane_insertion [lane_cal_insertion $::env(LANE_SLOW_LIB)]

set branches {}
set stages {}
foreach k {0 1 2 3 4 5 6 7 regs retime} {
  collect_column $block $k
}

# Each controller's flops wherever they hang: an SRAM's lead is read against the earliest of its own
# controller's flops (the specification's section Clocks), which are not all under the column's tap. In
# top run 20, column 2's tap held none of its controller's earliest flops, and the trim read that SRAM 64.0 ps
# ahead where the measurement over both levels read 44.9 ps (runs/cal_clk_skew.rst).
set controllers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_ctl_([0-7])/} [$inst getName] -> k] || [[$inst getMaster] getName] eq "fakeram7_128x64"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict lappend controllers $k $clock
  }
}
foreach k {0 1 2 3 4 5 6 7} {
  if {![dict exists $controllers $k]} {
    error "cal_clk_trim: u_lane_ctl_$k has no flop"
  }
  puts "cal_clk_trim: u_lane_ctl_$k has [llength [dict get $controllers $k]] flops"
}

proc worst_ps {delay corner} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# The functional clock tree is read with the test inputs held, as in the tree step; the slack checks
# below lift the case analysis, since the flow times both modes at once.
proc windows {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  find_timing_paths -path_delay max -group_path_count 1
  set result {}
  dict for {name loads} $::branches {
    dict set result $name [branch_window $loads $::lane_insertion]
  }
  dict for {k flops} $::controllers {
    dict set result ctl_$k [branch_window $flops $::lane_insertion]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $result
}

proc latest_flop {windows} {
  set latest 0.0
  dict for {name window} $windows {
    if {![string match sram_* $name]} {
      set latest [expr {max($latest, [lindex $window 1])}]
    }
  }
  return $latest
}

proc report_windows {stage windows} {
  set earliest 1e9
  set latest 0.0
  dict for {name window} $windows {
    set earliest [expr {min($earliest, [lindex $window 0])}]
    set latest [expr {max($latest, [lindex $window 1])}]
  }
  puts [format "cal_clk_trim: %s: sinks %.1f to %.1f ps, skew %.1f ps, %.1f ps without the SRAMs" $stage \
    $earliest $latest [expr {$latest - $earliest}] [expr {[latest_flop $windows] - [earliest_flop $windows]}]]
  foreach k {0 1 2 3 4 5 6 7} {
    set sram [lindex [dict get $windows sram_$k] 0]
    set first [lindex [dict get $windows ctl_$k] 0]
    puts [format "cal_clk_trim: %s: sram_%d %.1f ps, %.1f ps ahead of its controller's earliest flop" $stage $k \
      $sram [expr {$first - $sram}]]
  }
}

proc earliest_flop {windows} {
  set earliest 1e9
  dict for {name window} $windows {
    if {![string match sram_* $name]} {
      set earliest [expr {min($earliest, [lindex $window 0])}]
    }
  }
  return $earliest
}

# The cells on SRAM k's clock path below its column's tap: its own delay stages, and a stage of the
# column's that it hangs under (cal_clk_rehang.tcl), which moves the column's flops with it. Where the
# tree step hung the SRAM's own stage on the tap's input net, the path ends at that net. Then the
# cells that clock only column k: the tap and the single-fanout stages above it up to the first cell
# that also feeds another tap.
proc sram_cells {k} {
  set cells {}
  set net [[lindex [dict get $::branches sram_$k] 0] getNet]
  set tap [$::block findInst cal_clk_tap_$k]
  set above [[$tap findITerm A] getNet]
  while {$net ne "NULL" && $net ne $above} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [$tap getName] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc column_cells {k} {
  set cells {}
  set inst [$::block findInst cal_clk_tap_$k]
  while {$inst ne "NULL"} {
    lappend cells $inst
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$input getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
  }
  return $cells
}

# the next slower flavor of a cell with a twin there, or an empty string
proc slower {inst} {
  set master [[$inst getMaster] getName]
  foreach {from to} {SL L L R} {
    if {[string match *_ASAP7_75t_$from $master]} {
      set twin [vt_twin $::db [$inst getMaster] $to]
      if {$twin ne ""} {
        return $twin
      }
    }
  }
  return ""
}

set before [windows]
report_windows before $before
set ceiling [latest_flop $before]
set floor [expr {$ceiling - $aim}]
set setup0 [worst_ps max $slow]
set hold0 [worst_ps min $fast]
puts [format "cal_clk_trim: latest sink %.1f ps, SRAMs aimed at %.1f ps or later; setup %.1f ps, hold %.1f ps" \
  $ceiling $floor $setup0 $hold0]

set swapped 0

# Columns first. The tree step balances the columns with placement parasitics, and routed they come apart by
# where their pair stage sits on the trunk: in top run 20 the columns of the east pair arrived 63 to 68 ps
# before the estimate and those of the pair nearest the root 34 ps before it, so the top's own sinks spread
# over 69.8 ps, where an SRAM held 43 ps ahead of its column's flops leaves room for 47 ps under the aim
# (runs/cal_clk_skew.rst). A column (or the retiming flops) whose earliest flop lies more than the aim less
# 40 ps and the guard before the latest sink is slowed one flavor step at a time: first its tap, then all the
# buffers on the tap's output together (its local tree's first level and its delay stages, not an SRAM's
# stage), which move its flops and partition pin, and its SRAM with them where the SRAM hangs under the tap.
# A step is kept only if the column's earliest flop moved later, no sink that is not an SRAM ends later than
# the latest did before the stage, setup and hold stay as for the SRAMs below, and the column's SRAM, where
# the step moved it, still leads by 40 ps and the guard. The top registers are held ahead by design and stay.
set spread_aim [expr {$aim - 40.0 - $guard}]
proc column_groups {k} {
  set tap [$::block findInst cal_clk_tap_$k]
  set first {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match cal_clk_delay_sram_* [$inst getName]]} {
      continue
    }
    lappend first $inst
  }
  return [list [list $tap] $first]
}
proc column_earliest {windows k} {
  set earliest 1e9
  foreach name [list tree_$k lane_$k] {
    if {[dict exists $windows $name]} {
      set earliest [expr {min($earliest, [lindex [dict get $windows $name] 0])}]
    }
  }
  return $earliest
}
foreach k {0 1 2 3 4 5 6 7 retime} {
  foreach group [column_groups $k] {
    while {[llength $group]} {
      set now [windows]
      set first [column_earliest $now $k]
      if {$ceiling - $first <= $spread_aim} {
        break
      }
      set changed {}
      foreach cell $group {
        set twin [slower $cell]
        if {$twin ne ""} {
          lappend changed [list $cell [$cell getMaster]]
          $cell swapMaster $twin
        }
      }
      if {![llength $changed]} {
        break
      }
      set after [windows]
      set first_after [column_earliest $after $k]
      set setup [worst_ps max $slow]
      set hold [worst_ps min $fast]
      set reason ""
      if {[latest_flop $after] > $ceiling + 0.05} {
        set reason [format "latest sink %.1f ps" [latest_flop $after]]
      } elseif {$setup < min($setup0, $setup_ps)} {
        set reason [format "setup %.1f ps" $setup]
      } elseif {$hold < min($hold0, $hold_ps)} {
        set reason [format "hold %.1f ps" $hold]
      } elseif {$first_after <= $first} {
        set reason "no later"
      } elseif {[dict exists $after sram_$k] && [lindex [dict get $after sram_$k] 0] > [lindex [dict get $now sram_$k] 0] + 0.05
          && [lindex [dict get $after ctl_$k] 0] - [lindex [dict get $after sram_$k] 0] < 40.0 + $guard} {
        set reason "SRAM lead"
      }
      set names [join [lmap entry $changed {[lindex $entry 0] getName}] ", "]
      if {$reason ne ""} {
        foreach entry $changed {
          [lindex $entry 0] swapMaster [lindex $entry 1]
        }
        puts [format "cal_clk_trim: column %s: %d cells (%s) one flavor slower taken back (%s)" $k [llength $changed] \
          $names $reason]
        break
      }
      incr swapped [llength $changed]
      puts [format "cal_clk_trim: column %s: %d cells (%s) one flavor slower, earliest flop %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
        $k [llength $changed] $names $first $first_after $setup $hold]
    }
  }
}
set columns [windows]
report_windows columns $columns

foreach k {0 1 2 3 4 5 6 7} {
  foreach cell [concat [sram_cells $k] [column_cells $k]] {
    while {1} {
      set now [windows]
      set sram [lindex [dict get $now sram_$k] 0]
      if {$sram >= $floor} {
        break
      }
      set twin [slower $cell]
      if {$twin eq ""} {
        break
      }
      set old [$cell getMaster]
      set old_name [$old getName]
      $cell swapMaster $twin
      set after [windows]
      set sram_after [lindex [dict get $after sram_$k] 0]
      set lead [expr {[lindex [dict get $after ctl_$k] 0] - $sram_after}]
      set setup [worst_ps max $slow]
      set hold [worst_ps min $fast]
      set reason ""
      if {$lead < 40.0 + $guard} {
        set reason [format "lead %.1f ps" $lead]
      } elseif {[latest_flop $after] > $ceiling + 0.05} {
        set reason [format "latest sink %.1f ps" [latest_flop $after]]
      } elseif {$setup < min($setup0, $setup_ps)} {
        set reason [format "setup %.1f ps" $setup]
      } elseif {$hold < min($hold0, $hold_ps)} {
        set reason [format "hold %.1f ps" $hold]
      } elseif {$sram_after <= $sram} {
        set reason "no later"
      }
      if {$reason ne ""} {
        $cell swapMaster $old
        puts [format "cal_clk_trim: sram_%d: %s to %s taken back (%s)" $k [$cell getName] [$twin getName] $reason]
        break
      }
      incr swapped
      puts [format "cal_clk_trim: sram_%d: %s %s to %s, SRAM %.1f to %.1f ps, lead %.1f ps, setup %.1f ps, hold %.1f ps" \
        $k [$cell getName] $old_name [$twin getName] $sram $sram_after $lead $setup $hold]
    }
  }
}

set after [windows]
report_windows after $after
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "cal_clk_trim: wrote 5_2_route.odb, $swapped cells swapped"
} else {
  puts "cal_clk_trim: nothing swapped"
}
