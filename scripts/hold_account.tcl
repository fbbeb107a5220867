# constraints as the flow read them: both modes at once, clock tree built
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(MERGED_MODES) 1
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# worst hold slack through each hold buffer and the buffer's own delay
set names [split [string trim [read [open $buffer_list]]] "\n"]
foreach name $names {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    puts "measure: buffer $name missing"
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {[catch {expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}} delay]} {
    puts "measure: buffer $name untimed"
    continue
  }
  puts "measure: buffer $name $slack $delay"
}
puts "measure: done"
