source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(REPORT_ODB)]
load_design $::env(REPORT_ODB) $stage.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics once the top is routed, each corner read on its own, else placement estimates
# with the tree on M5 as it was built.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $stage] && [file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(REPORT_NAME).txt w]

# setup and hold by corner
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set worst [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack -scenes $corner]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0.0}]
    set failing [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes $corner]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [$path slack] * 1e12}]
    }
    puts $report [format "%-4s %-5s wns %9.1f ps  tns %11.1f ps  failing %d" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns [llength $failing]]
  }
}
close $report

# clock arrival at every sink, the partitions' own insertion included
set path $::env(REPORTS_DIR)/$::env(REPORT_NAME).txt
foreach corner $::env(CORNERS) {
  foreach clock {cal_clk ring_clk scan_clk} {
    set report [open $path a]
    puts $report "\n$clock at $corner, the partitions' insertion included"
    close $report
    report_clock_latency -clocks $clock -include_internal_latency -scenes $corner -digits 1 >> $path
  }
  report_clock_skew -setup -include_internal_latency -scenes $corner -digits 1 >> $path
}

# clock arrival at the partitions' pins
sta::redirect_file_append_begin $path
foreach lane {0 1 2 3 4 5 6 7} {
  foreach pin {cal_clk ring_clk rx_clk rx_hclk} {
    puts "\nu_lane_$lane/$pin"
    report_arrival -scene slow -digits 1 [get_pins u_lane_$lane/$pin]
  }
}
sta::redirect_file_end

# cells and area outside the macros
set report [open $::env(REPORTS_DIR)/$::env(REPORT_NAME).txt a]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $report [format "\ncells %d  area %.1f um2  hold buffers %d  area %.1f um2 (%.1f %%)" \
  $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(REPORT_NAME).txt]
