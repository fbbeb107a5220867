# constraints of one mode
# The clocks are propagated only after the constraints are read, so that port budgets count from the
# clock's edge at the top pin. Read with the partitions' registers in view, the budgets would move by
# the partitions' insertion and hide it.
set ::env(SIGNOFF_MODE) $mode
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] mode_cuts.tcl]

# partition crossings
# The partition's own constraints bound its sum, step and ring crossings by one rx_clk period with no
# hold relation. The top's constraints name only the crossings that leave a partition, so the flat
# session adds the others for each lane with the lane's clock name. The top bounds the lane reset and
# lock to the partition pins, which are no endpoints here, so the bound goes to the synchronizers.
if {$mode eq "func" && $partition_crossings} {
  foreach clock [get_clocks -quiet rx_clk_*] {
    set lane [get_name $clock]
    foreach {from to} [list cal_clk $lane $lane ring_clk ring_clk $lane] {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    set index [string range $lane [string length rx_clk_] end]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports "rx_rst_n_$index cdr_lock_$index"]
  }

  # With scan_en low the chains carry no data. Both levels cut them in func, the top at the partition
  # pins, which are no endpoints here, and the partition at its lockup latches.
  foreach pins [list [get_pins -quiet {u_lane_*/scan_in[*]}] [get_pins -quiet -hierarchical {scan_*_lockup_*/Q}]] {
    if {[llength $pins]} {
      set_false_path -through $pins
    }
  }
}
puts "measure: clocks [llength [all_clocks]]"

# worst and total negative slack per path group
# Path ends live only until the next search, so each is read before the next find_timing_paths.
proc report_groups {check delay} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      puts "measure: group $check {$group} none"
      continue
    }
    set end [lindex $worst 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 200000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [get_property $end slack]}]
    }
    puts "measure: group $check {$group} $slack $total [llength $failing] $endpoint"
  }
}

foreach check $checks {
  report_groups $check [dict get {setup max hold min} $check]
}

# corrected-word paths, one line per bus
foreach bus $corr_buses {
  set ports [get_ports -quiet "${bus}\[*\]"]
  if {![llength $ports]} {
    error "no port ${bus}\[*\] in $top"
  }
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -to $ports -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      puts "measure: bus $check $bus none"
      continue
    }
    set end [lindex $ends 0]
    set failing 0
    foreach other $ends {
      if {[get_property $other slack] < 0} {
        incr failing
      }
    }
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set endpoint [get_full_name [get_property $end endpoint]]
    set paths [llength $ends]
    set arrival [dict get {setup arrival_max_rise hold arrival_min_rise} $check]
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock == 1"]
    set latency [expr {[llength $clock_pin] == 1 ? [get_property $clock_pin $arrival] : "-"}]
    puts "measure: bus $check $bus $slack $failing $paths $latency [get_property $start $arrival] [get_full_name $start] $endpoint"
  }
}
puts "measure: done"
