# scan chain stitching by location

# A flop's clock root is the cell that drives its clock net, traced back through buffers and
# inverters. Before the clock tree is built that is the scan mux of its domain.
proc scan_clock_root {inst} {
  global scan_roots
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists scan_roots($key)]} {
    return $scan_roots($key)
  }
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set scan_roots($key) [$net getName]
      return $scan_roots($key)
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      set scan_roots($key) [$driver getName]
      return $scan_roots($key)
    }
    set net [[$driver findITerm A] getNet]
  }
}

# rows of 3 um taken west to east and east to west in turn
proc scan_serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / 3.0)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc scan_is_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

# A chain may not end, nor leave its clock tree, on a synchronizer's first stage, whose output
# would then reach a lockup latch or a port. Move the nearest other flop to the end instead.
proc scan_safe_end {insts} {
  set last [expr {[llength $insts] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![scan_is_first_stage [lindex $insts $i]]} {
      set flop [lindex $insts $i]
      return [concat [lreplace $insts $i $i] [list $flop]]
    }
  }
  error "scan: a chain holds only synchronizer first stages"
}

proc scan_lockup {block name flop} {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  return $latch
}

proc scan_output_net {block name inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the level's scan flops into one chain per head net. Flops are grouped by clock root,
# largest domain first, each domain in serpentine order, and the whole order is cut into equal
# chains, so only the chains that span a domain boundary change clock tree. Chain k starts at
# heads(k) and its lockup latch drives tails(k), which must have no driver left.
proc stitch_scan_chains {heads tails prefix} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict lappend domains [scan_clock_root $inst] $inst
    }
  }
  set roots {}
  dict for {root flops} $domains {
    lappend roots [list $root [llength $flops]]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 1 $roots] {
    lassign $entry root count
    puts [format "scan: domain %-40s %6d flops" $root $count]
    lappend order {*}[scan_safe_end [scan_serpentine [dict get $domains $root]]]
  }

  set chains [llength $heads]
  set total [llength $order]
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set end [expr {($k + 1) * $total / $chains - 1}]
    set chain [lrange $order $start $end]
    if {$k < $chains - 1} {
      while {[scan_is_first_stage [lindex $chain end]]} {
        set chain [lrange $chain 0 end-1]
        incr end -1
      }
    }
    set start [expr {$end + 1}]

    set net [lindex $heads $k]
    set previous NULL
    set hops 0
    foreach flop $chain {
      if {$previous ne "NULL" && [scan_clock_root $previous] ne [scan_clock_root $flop]} {
        scan_output_net $block "${prefix}${k}_qn_$hops" $previous QN
        set latch [scan_lockup $block "${prefix}${k}_lockup_$hops" $previous]
        set net [scan_output_net $block "${prefix}${k}_hop_$hops" $latch Q]
        incr hops
      } elseif {$previous ne "NULL"} {
        set net [scan_output_net $block "${prefix}${k}_qn_[$previous getId]" $previous QN]
      }
      [$flop findITerm SI] connect $net
      set previous $flop
    }
    scan_output_net $block "${prefix}${k}_end" $previous QN
    set latch [scan_lockup $block "${prefix}${k}_lockup_end" $previous]
    [$latch findITerm Q] connect [lindex $tails $k]
    puts [format "scan: chain %d, %d flops, %d lockup latches inside, first %s, last %s" \
      $k [llength $chain] $hops [[lindex $chain 0] getName] [$previous getName]]
  }
  if {$start != $total} {
    error "scan: [expr {$total - $start}] flops left off the chains"
  }
}
