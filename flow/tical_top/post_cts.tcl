set block [ord::get_db_block]

# partition and SRAM clock pins
# Each partition's cal_clk pin hangs on its column's tap with no buffer of its own, so the partition's
# registers see the tap plus the partition's own insertion.
foreach name $::lane_clocks {
  regexp {^u_lane_([0-7])$} $name -> k
  set tap [[[$block findInst [dict get $::cal_clk_taps $k]] findITerm Y] getNet]
  [[$block findInst $name] findITerm cal_clk] connect $tap
  puts "cts: $name/cal_clk clocked from [$tap getName]"
}
# Each SRAM gets a delay stage of its own beside its clock pin, the first of its branch, so that the
# balance below sets each SRAM within its window apart from its column's flops, and the routed top's
# trim (cal_clk_trim.tcl) moves each SRAM alone by swapping that stage's threshold. Hung straight on
# the tap, an SRAM had no cell of its own: column 7's led its flops by about 90 ps in top run 16, and
# slowing its tap moved the whole column with it (runs/cal_clk_skew.rst). The pin is at the top of the
# SRAM's west edge; the stage stands west of the macro's halo at the pin's height and is legalized with
# the repair's buffers at the end of this step.
set sram_stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach name $::sram_clocks {
  regexp {^u_lane_ctl_([0-7])/} $name -> k
  set tap [[[$block findInst [dict get $::cal_clk_taps $k]] findITerm Y] getNet]
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "cts: no clock pin shape on $name"
  }
  set stage [odb::dbInst_create $block $sram_stage_master cal_clk_delay_sram_${k}_0]
  set x [expr {[[$sram getBBox] xMin] - [ord::microns_to_dbu 4.0]}]
  set row [ord::microns_to_dbu 0.27]
  set y [expr {[ord::microns_to_dbu 1.08] + (($pin_y - [ord::microns_to_dbu 1.08]) / $row - 1) * $row}]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $tap
  set stage_net [odb::dbNet_create $block cal_clk_delay_sram_${k}_0_net]
  $stage_net setSigType CLOCK
  [$stage findITerm Y] connect $stage_net
  $clock_pin connect $stage_net
  puts [format "cts: %s clocked from %s through %s at (%.2f, %.2f)" $name [$tap getName] [$stage getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A partition's ring_clk pin is a sink of the ring_clk tree, which serves two partitions from one leaf
# buffer between them and so left lanes 0 and 4 on a branch of 115 um (275 ps at global routing in the
# top's tree trial, against the 320 ps that the partition views now ask at their input pins). Such a pin,
# more than 60 um from its driver, gets a clock buffer of its own beside it, legalized with the rest.
set pin_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach name $::lane_clocks {
  regexp {^u_lane_([0-7])$} $name -> k
  set pin [[$block findInst $name] findITerm ring_clk]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
  if {$distance <= 60.0} {
    continue
  }
  set buffer [odb::dbInst_create $block $pin_buffer_master ring_clk_pin_$k]
  set row [ord::microns_to_dbu 0.27]
  set y [expr {[ord::microns_to_dbu 1.08] + (($pin_y - [ord::microns_to_dbu 1.08]) / $row + 2) * $row}]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set pin_net [odb::dbNet_create $block ring_clk_pin_${k}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $pin disconnect
  $pin connect $pin_net
  puts [format "cts: %s/ring_clk %.1f um from %s, buffered beside the pin" $name $distance [[$driver getInst] getName]]
}

source [file join [file dirname [info script]] cal_clk_procs.tcl]

# partition insertion from its slow Liberty view
set lane_insertion [lane_cal_insertion $::env(LANE_SLOW_LIB)]
puts "cts: partition cal_clk insertion $lane_insertion ps at SS"

# branches of the cal_clk trunk
# Every column's local tree is balanced to its partition's pin plus the partition's insertion, and
# the branches are delayed to the latest column as the tree left it. The SRAMs and the top registers
# are held a set lead ahead instead. An SRAM must see its clock at least 40 ps before its
# controller's flops for its input hold at FF, and at most 170 ps before them for the read data's
# hold. The top registers' broadcast paths to the eight controllers gain their lead in setup. The
# earliest SRAM sets the cal_clk skew over both levels. An SRAM's own stage beside its pin is there
# from the start; it gets one more delay stage while it is more than 22 ps (about one stage) ahead of its
# aim, so that it stays near the aim after the stage, and a stage that takes it within 40 ps of its
# flops is removed again below; a column whose SRAM is still under the aim has its local tree slowed
# below. The routed top read each SRAM's lead 1 to 5 ps under this step's
# estimate (top run 17, runs/cal_clk_skew.rst); the routed top's trim then moves each SRAM alone.
set branches {}
foreach k {0 1 2 3 4 5 6 7 regs retime} {
  set net [[[$block findInst cal_clk_tap_$k] findITerm Y] getNet]
  set tree {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    switch [[[$iterm getInst] getMaster] getName] {
      tical_lane {
        dict set branches lane_$k [list $iterm]
      }
      fakeram7_128x64 {
        dict set branches sram_$k [list $iterm]
      }
      default {
        # an SRAM's own stage: the branch is the SRAM's pin below it
        if {[[$iterm getInst] getName] eq "cal_clk_delay_sram_${k}_0"} {
          foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {![$load isOutputSignal]} {
              dict set branches sram_$k [list $load]
            }
          }
        } else {
          lappend tree $iterm
        }
      }
    }
  }
  dict set branches tree_$k $tree
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
set lead 45.0
# The SRAMs aim 5 ps further: the routed top read each SRAM's lead up to 5 ps under this step's estimate,
# and this merged timing reads the SRAMs about 6 ps further ahead than the measurement over both levels
# (top runs 17 and 18, runs/cal_clk_skew.rst), which the 40 ps of input hold at FF refers to.
set sram_lead 50.0
set inserted 0
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set windows {}
  dict for {name loads} $branches {
    dict set windows $name [branch_window $loads $lane_insertion]
  }
  if {$round == 1} {
    set target 0.0
    dict for {name window} $windows {
      if {[regexp {^(lane|tree)_[0-7]$} $name]} {
        set target [expr {max($target, ([lindex $window 0] + [lindex $window 1]) / 2)}]
      }
    }
  }
  set delayed 0
  dict for {name window} $windows {
    lassign $window earliest latest
    set threshold 8.0
    if {[regexp {^sram_(\d)$} $name -> k]} {
      set deficit [expr {[lindex [dict get $windows tree_$k] 0] - $sram_lead - $earliest}]
      set threshold 22.0
    } elseif {$name eq "tree_regs"} {
      set deficit [expr {$target - $lead - ($earliest + $latest) / 2}]
    } else {
      set deficit [expr {$target - ($earliest + $latest) / 2}]
    }
    if {$deficit > $threshold} {
      delay_branch $block [dict get $branches $name] cal_clk_delay_${name}_$round
      incr delayed
    }
  }
  puts [format "cts: balance round %d, target %.1f ps, %d delay buffers" $round $target $delayed]
  incr inserted $delayed
  if {!$delayed} {
    break
  }
}
# An SRAM whose last delay stage took it within 40 ps of its controller's flops loses that stage.
foreach k {0 1 2 3 4 5 6 7} {
  set lead_now [expr {[lindex [dict get $windows tree_$k] 0] - [lindex [dict get $windows sram_$k] 0]}]
  set clock_pin [lindex [dict get $branches sram_$k] 0]
  set stage [[[$clock_pin getNet] getFirstOutput] getInst]
  if {$lead_now >= 40.0 || ![string match cal_clk_delay_sram_* [$stage getName]]
      || [regexp {^cal_clk_delay_sram_[0-7]_0$} [$stage getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$stage findITerm A] getNet]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  puts [format "cts: u_lane_ctl_%d SRAM %.1f ps ahead, one delay stage removed" $k $lead_now]
  incr inserted -1
}
# A column whose SRAM still leads its earliest flop by less than the aim with its own stage alone hangs
# that stage one level up, on its tap's input net, which moves the SRAM earlier by the tap's delay (about
# 26 ps) and leaves the column's flops where they are. Column 6 needs it: its tap is the latest of the
# trunk, so the balance gives its column no delay stage, and its SRAM led by 37.0 ps routed with the local
# tree slowed as below (top run 19, runs/cal_clk_skew.rst). The move is taken back if the SRAM would then
# come before both the trim's aim (CAL_CLK_TRIM_SKEW under the latest sink) and every other SRAM, so
# that the move never widens the skew past what the trim aims at; the routed top's trim then moves the SRAM
# later again by its stage's threshold if it came out too early.
if {![info exists ::env(CAL_CLK_TRIM_SKEW)]} {
  error "cts: CAL_CLK_TRIM_SKEW is not set"
}
estimate_parasitics -placement
set windows {}
dict for {name loads} $branches {
  dict set windows $name [branch_window $loads $lane_insertion]
}
set ceiling 0.0
dict for {name window} $windows {
  set ceiling [expr {max($ceiling, [lindex $window 1])}]
}
foreach k {0 1 2 3 4 5 6 7} {
  set lead_now [expr {[lindex [dict get $windows tree_$k] 0] - [lindex [dict get $windows sram_$k] 0]}]
  set stage [$block findInst cal_clk_delay_sram_${k}_0]
  set tap [$block findInst cal_clk_tap_$k]
  set below [[$tap findITerm Y] getNet]
  if {$lead_now >= $sram_lead || [[$stage findITerm A] getNet] ne $below} {
    continue
  }
  set floor [expr {$ceiling - $::env(CAL_CLK_TRIM_SKEW)}]
  foreach j {0 1 2 3 4 5 6 7} {
    if {$j != $k} {
      set floor [expr {min($floor, [lindex [dict get $windows sram_$j] 0])}]
    }
  }
  set input [$stage findITerm A]
  $input disconnect
  $input connect [[$tap findITerm A] getNet]
  estimate_parasitics -placement
  set sram [branch_window [dict get $branches sram_$k] $lane_insertion]
  set tree [branch_window [dict get $branches tree_$k] $lane_insertion]
  if {[lindex $sram 0] < $floor} {
    $input disconnect
    $input connect $below
    estimate_parasitics -placement
    puts [format "cts: column %d SRAM on its tap's input %.1f ps, before %.1f ps, taken back" $k \
      [lindex $sram 0] $floor]
    continue
  }
  dict set windows sram_$k $sram
  dict set windows tree_$k $tree
  puts [format "cts: column %d SRAM %.1f ps ahead, its stage hung on its tap's input: %.1f ps ahead" $k \
    $lead_now [expr {[lindex $tree 0] - [lindex $sram 0]}]]
}
# A column whose SRAM still leads its earliest flop by less than the aim has a shallow local tree (column
# 6 of top run 17: 35.8 ps with the SRAM's own stage alone). The buffers of the local tree's first level,
# under the tap, go to a slower threshold flavor one step at a time (SLVT to LVT, LVT to RVT), which
# moves the column's flops later by a few ps a step and neither the SRAM nor the partition pin, as long
# as the column's latest flop stays under the latest sink of the whole tree.
source [file join [file dirname [info script]] .. vt_twins.tcl]
estimate_parasitics -placement
set windows {}
dict for {name loads} $branches {
  dict set windows $name [branch_window $loads $lane_insertion]
}
set ceiling 0.0
dict for {name window} $windows {
  set ceiling [expr {max($ceiling, [lindex $window 1])}]
}
foreach k {0 1 2 3 4 5 6 7} {
  set roots {}
  foreach iterm [dict get $branches tree_$k] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  foreach flavor {L R} {
    set lead_now [expr {[lindex [dict get $windows tree_$k] 0] - [lindex [dict get $windows sram_$k] 0]}]
    if {$lead_now >= $sram_lead || ![llength $roots]} {
      break
    }
    set swapped {}
    foreach inst $roots {
      set twin [vt_twin [ord::get_db] [$inst getMaster] $flavor]
      if {$twin ne "" && [string match *_SL [[$inst getMaster] getName]] == ($flavor eq "L")} {
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $twin
      }
    }
    if {![llength $swapped]} {
      continue
    }
    estimate_parasitics -placement
    set window [branch_window [dict get $branches tree_$k] $lane_insertion]
    if {[lindex $window 1] > $ceiling} {
      foreach entry $swapped {
        [lindex $entry 0] swapMaster [lindex $entry 1]
      }
      estimate_parasitics -placement
      puts [format "cts: column %d local tree to %s taken back (latest flop %.1f ps)" $k $flavor [lindex $window 1]]
      break
    }
    dict set windows tree_$k $window
    puts [format "cts: column %d SRAM %.1f ps ahead, %d local tree buffers to %s: %.1f ps ahead" $k $lead_now \
      [llength $swapped] $flavor [expr {[lindex $window 0] - [lindex [dict get $windows sram_$k] 0]}]]
  }
}
estimate_parasitics -placement
dict for {name loads} $branches {
  puts [format "cts: %-12s %.1f to %.1f ps" $name {*}[branch_window $loads $lane_insertion]]
}
puts "cts: $inserted cal_clk delay buffers"
unset_case_analysis [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] net_names.tcl]

# Port budgets count from the clock arrival at the registers, so the constraints are read again
# with the tree in place before timing is repaired.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair stops after a bounded effort, since global routing repairs it again with better
# parasitics. Hold is repaired in full.
repair_timing_helper -setup -max_iterations 30
repair_timing_helper -hold
detailed_placement
check_placement -verbose
