# clocks from their pins, functional mode
# Every clock gets a 10 ns period so that an inverted sink, whose rising edge comes half a period
# later, can never be taken for a late one.
foreach name $clock_ports {
  set ports [get_ports -quiet $name]
  if {![llength $ports]} {
    error "no port $name in $top"
  }
  foreach port $ports {
    create_clock -name [get_full_name $port] -period 10000 $port
  }
}
set_propagated_clock [all_clocks]
foreach name {test_mode scan_en} {
  set_case_analysis 0 [get_ports $name]
}

# sinks: register and memory clock pins, once each; clock gates are part of the tree
set sinks [all_registers -clock_pins]
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories]} {
  set sinks [concat $sinks [get_pins -quiet -of_objects $memories -filter "is_clock == 1"]]
}
puts "measure: memories [llength $memories]"

set gates 0
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr gates
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  puts "measure: sink $name {[lsort $clocks]} $rise $fall"
}
puts "measure: gates $gates"
puts "measure: done"
