# cal_clk branch measurement and delay stages, shared by the tree step (post_cts.tcl) and the
# balance on the routed and extracted top (cal_clk_balance.tcl)

# the partition's cal_clk insertion, from max_clock_tree_path in its slow Liberty view
proc lane_cal_insertion {path} {
  set liberty [open $path]
  set text [read $liberty]
  close $liberty
  set start [string first {pin("cal_clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      [string range $text $start $end] -> insertion]} {
    error "cts: no max_clock_tree_path for cal_clk in $path"
  }
  return $insertion
}

# Clock sinks below a net are found through the tree's buffers. A partition pin counts with its
# insertion added, and the builder's dummy loads, which drive nothing, are left out.
proc clock_sink_arrivals {net lane_insertion} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend arrivals {*}[clock_sink_arrivals [$output getNet] $lane_insertion]
      }
      continue
    }
    set drives 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {!$drives} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$master eq "tical_lane"} {
      set arrival [expr {$arrival + $lane_insertion}]
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# earliest and latest sink of a branch
proc branch_window {loads lane_insertion} {
  set arrivals {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[[$inst getMaster] getName] eq "tical_lane"} {
      lappend arrivals [expr {$arrival + $lane_insertion}]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend arrivals {*}[clock_sink_arrivals [[$inst findITerm Y] getNet] $lane_insertion]
    } else {
      lappend arrivals $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# one delay buffer ahead of a branch, beside the driver of its net
proc delay_branch {block loads name} {
  set net [[lindex $loads 0] getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Each branch is the chain of delay stages under a tap and the loads at its end. A branch without a
# stage keeps the name that the tree step gives it. The caller's branches and stages dicts are filled.
proc collect_branch {net branch kind} {
  upvar branches branches stages stages
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^cal_clk_delay_((?:lane|sram|tree)_(?:[0-7]|regs|retime))_(?:eco)?[0-9]+$} [$inst getName] -> name]} {
      dict lappend stages $name $inst
      collect_branch [[$inst findITerm Y] getNet] $name ""
      continue
    }
    # An SRAM is a branch of its own, also where cal_clk_rehang.tcl hung it under a stage of its column's.
    if {$kind eq ""} {
      set name $branch
      if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        regsub {^(lane|sram|tree)_} $branch sram_ name
      }
    } else {
      switch [[$inst getMaster] getName] {
        tical_lane {set name lane_$kind}
        fakeram7_128x64 {set name sram_$kind}
        default {set name tree_$kind}
      }
    }
    dict lappend branches $name $iterm
  }
}

# A column's branches: those under its tap, and the SRAM's own stage where the tree step hung it on the
# tap's input net instead (post_cts.tcl). The caller's branches and stages dicts are filled.
proc collect_column {block k} {
  upvar branches branches stages stages
  set tap [$block findInst cal_clk_tap_$k]
  collect_branch [[$tap findITerm Y] getNet] "" $k
  set stage [$block findInst cal_clk_delay_sram_${k}_0]
  if {$stage ne "NULL" && [[$stage findITerm A] getNet] eq [[$tap findITerm A] getNet]} {
    dict lappend stages sram_$k $stage
    collect_branch [[$stage findITerm Y] getNet] sram_$k ""
  }
}
