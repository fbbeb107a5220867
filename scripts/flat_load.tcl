# libraries and netlists
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design $top

# parasitics, the top's own and each block instance's at its path
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach block $block_spefs {
  lassign $block master file
  set instances [get_cells -hierarchical -filter "ref_name == $master"]
  if {![llength $instances]} {
    error "no instance of $master in $top"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $file
    puts "measure: spef [get_full_name $instance] $file"
  }
}
puts "measure: instances [llength [get_cells -hierarchical *]]"

# parasitic coverage, judged by the caller
# Drivers of no net, such as the clock tree's dummy loads, have nothing to annotate and are not counted.
if {$top_spef ne "" || [llength $block_spefs]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts {unannotated 0 partially 0}
  set kind ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially) } $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind eq ""} {
      error "unreadable parasitic annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    dict incr counts $kind
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "unreadable parasitic annotation report: $annotation"
  }
  puts "measure: unannotated [dict get $counts unannotated] [dict get $counts partially]"
}
