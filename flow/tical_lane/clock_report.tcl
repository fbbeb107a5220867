source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] 4_cts.sdc
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set spef [file rootname $::env(REPORT_ODB)].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# insertion at every register, by clock and corner
set latencies [::clock_arrival::latencies]
proc summary {label values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-34s %6d sinks  min %7.1f  mean %7.1f  max %7.1f ps" $label [llength $values] \
    [expr {1e12 * [lindex $values 0]}] [expr {1e12 * $sum / [llength $values]}] [expr {1e12 * [lindex $values end]}]]
}
foreach corner {slow fast} {
  set groups {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [dict get $corners $corner]
      dict lappend groups "$clock all" $time
      set name [get_full_name $pin]
      if {[string match {fir\[*\].u_fir/corrected*} $name]} {
        dict lappend groups "$clock S5" $time
      }
      if {[string match {*u_dec_unpack/captured*} $name]} {
        dict lappend groups "$clock decision capture" $time
      }
      if {[string match {samples_s1*} $name]} {
        dict lappend groups "$clock adc capture" $time
      }
      if {$clock in {rx_clk rx_hclk}} {
        dict lappend groups "rx_clk and rx_hclk" $time
      }
    }
  }
  puts "clock insertion at $corner"
  dict for {label values} $groups {
    summary "  $label" $values
  }
}
