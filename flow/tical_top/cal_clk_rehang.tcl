# cal_clk: SRAMs without a delay stage hung one stage lower, sourced by the timing ECO with the extracted
# parasitics loaded (TIMING_ECO_CLOCK_TCL), ahead of its repair.
#
# The tree step gives an SRAM delay stages of its own only while it lies more than 25 ps ahead of its
# aim with placement parasitics; routed, such an SRAM can lead its column's flops by 87 ps (u_lane_ctl_7
# in top run 14) and set the cal_clk skew by itself. The threshold trim (cal_clk_trim.tcl) moves an SRAM
# by swapping its own stages, which this one lacks. Its clock pin therefore moves from the tap's net to
# the output of the first delay stage of its column's flop branch or partition branch, which stands
# beside the tap, so that the SRAM's wire stays the same and the stage's delay is added. No cell is
# added or moved; the timing ECO routes the two changed nets again.
#
# Moved is an SRAM on its tap's net that lies more than CAL_CLK_TRIM_SKEW ps (100 unless set) ahead of
# the latest sink that is not an SRAM, to the stage whose output arrival plus the SRAM's present wire
# delay is the earliest at or after that point and still leaves the SRAM 40 ps plus CAL_CLK_TRIM_GUARD ps
# (3 unless set) ahead of its column's earliest flop. With no such stage the SRAM stays.
source [file join [file dirname [info script]] cal_clk_procs.tcl]
set rehang_aim [expr {[info exists ::env(CAL_CLK_TRIM_SKEW)] ? $::env(CAL_CLK_TRIM_SKEW) : 100.0}]
set rehang_guard [expr {[info exists ::env(CAL_CLK_TRIM_GUARD)] ? $::env(CAL_CLK_TRIM_GUARD) : 3.0}]
set lane_insertion [lane_cal_insertion $::env(LANE_SLOW_LIB)]

set branches {}
set stages {}
foreach k {0 1 2 3 4 5 6 7 regs retime} {
  collect_column $block $k
}

set_case_analysis 0 [get_ports {test_mode scan_en}]
find_timing_paths -path_delay max -group_path_count 1
set windows {}
set ceiling 0.0
dict for {name loads} $branches {
  dict set windows $name [branch_window $loads $lane_insertion]
  if {![string match sram_* $name]} {
    set ceiling [expr {max($ceiling, [lindex [dict get $windows $name] 1])}]
  }
}
set floor [expr {$ceiling - $rehang_aim}]
puts [format "cal_clk_rehang: latest sink %.1f ps, SRAMs aimed at %.1f ps or later" $ceiling $floor]

set moved 0
foreach k {0 1 2 3 4 5 6 7} {
  set pin [lindex [dict get $branches sram_$k] 0]
  set sram [lindex [dict get $windows sram_$k] 0]
  set tap [$block findInst cal_clk_tap_$k]
  if {$sram >= $floor || [dict exists $stages sram_$k] || [$pin getNet] ne [[$tap findITerm Y] getNet]} {
    continue
  }
  set wire [expr {$sram - [get_property [get_pins [$tap getName]/Y] arrival_max_rise]}]
  set cap [expr {[lindex [dict get $windows tree_$k] 0] - 40.0 - $rehang_guard}]
  set best ""
  foreach branch [list tree_$k lane_$k] {
    if {![dict exists $stages $branch]} {
      continue
    }
    set stage [lindex [dict get $stages $branch] 0]
    set estimate [expr {[get_property [get_pins [$stage getName]/Y] arrival_max_rise] + $wire}]
    puts [format "cal_clk_rehang: sram_%d at %.1f ps would come to about %.1f ps under %s (at most %.1f ps)" \
      $k $sram $estimate [$stage getName] $cap]
    if {$estimate <= $cap && ($best eq "" || ($estimate >= $floor && ([lindex $best 1] < $floor || $estimate < [lindex $best 1])) \
        || ($estimate < $floor && [lindex $best 1] < $floor && $estimate > [lindex $best 1]))} {
      set best [list $stage $estimate]
    }
  }
  if {$best eq ""} {
    puts "cal_clk_rehang: sram_$k stays on its tap"
    continue
  }
  lassign $best stage estimate
  $pin disconnect
  $pin connect [[$stage findITerm Y] getNet]
  incr moved
  puts [format "cal_clk_rehang: sram_%d moved under %s, about %.1f ps" $k [$stage getName] $estimate]
}
unset_case_analysis [get_ports {test_mode scan_en}]
puts "cal_clk_rehang: $moved SRAM clock pins moved"
