# constraints of one mode as sign-off reads them, clock tree built
unset -nocomplain ::env(MERGED_MODES)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] mode_cuts.tcl]

# endpoint kinds
# A scan endpoint is a scan flop's SI, a lockup latch's D, a hardened block's scan input or a scan
# output port. A memory endpoint is any pin of an SRAM.
proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [expr {[string match scan_out* $name] ? "scan" : "port"}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set input [get_name $pin]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$input eq "SI" || ($input eq "D" && [string match DLL* $master]) || [string match scan_in* $input]} {
    return scan
  }
  return data
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

proc path_line {end} {
  set endpoint [get_property $end endpoint]
  list [get_property $end slack] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]] [endpoint_kind $endpoint] [get_full_name $endpoint]
}

# hold buffers
set names [split [string trim [read [open $buffer_list]]] "\n"]
set hold_buffers [dict create]
foreach name $names {
  dict set hold_buffers $name 1
}

# Each buffer's worst hold path, and the delay of every hold buffer on that path. Without them the
# path would arrive that much earlier.
foreach name $names {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    puts "measure: buffer $name missing"
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "measure: buffer $name untimed"
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set on_path {}
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [file dirname [get_full_name $pin]]
    if {$previous ne "" && [dict exists $hold_buffers $owner] && [get_property $pin direction] eq "output"} {
      lappend on_path "$owner=[expr {$arrival - $previous}]"
    }
    set previous $arrival
  }
  puts "measure: buffer $name [path_line $worst] [join $on_path ,]"
}

# worst hold path to each endpoint, per path group
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  puts "measure: endpoint [path_line $end]"
}

# Lane-clock crossings hide behind the worst path at an endpoint, so they are searched apart.
foreach launch [get_clocks -quiet rx_clk*] {
  set suffix [string range [get_name $launch] [string length rx_clk] end]
  set half [get_clocks -quiet rx_hclk$suffix]
  if {![llength $half]} continue
  foreach {from to} [list $launch $half $half $launch] {
    foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
      puts "measure: crossing [path_line $end]"
    }
  }
}
puts "measure: done"
