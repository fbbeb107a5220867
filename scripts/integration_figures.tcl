if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  error "ODB is not set"
}
if {![file isfile $::env(ODB)]} {
  error "no database at $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set best_count 0
  dict for {value count} $counts {
    if {$count > $best_count} {
      set best $value
      set best_count $count
    }
  }
  return $best
}

proc differences {values} {
  set steps {}
  foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
    lappend steps [expr {$high - $low}]
  }
  return $steps
}

proc microns {values} {
  set result {}
  foreach value $values {
    lappend result [um $value]
  }
  return [join $result " "]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die: [um [$die dx]] x [um [$die dy]]"
puts "core inset: west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]]\
  east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
  lappend macros [list [$inst getName] $inst]
}
if {![llength $macros]} {
  error "no macro in [$block getName]"
}
set by_master [dict create]
foreach entry [lsort -dictionary -index 0 $macros] {
  lassign $entry name inst
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts "macro $name: [$master getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]"
  dict lappend by_master [$master getName] $inst
}
dict for {name insts} $by_master {
  set master [[lindex $insts 0] getMaster]
  puts "macro size $name: [um [$master getWidth]] x [um [$master getHeight]]"
  set xs {}
  foreach inst $insts {
    lappend xs [[$inst getBBox] xMin]
  }
  if {[llength $xs] > 1} {
    puts "macro pitch $name: [microns [lsort -unique -integer [differences [lsort -integer $xs]]]]"
  }
}

# partition channels
set partition [$block findInst u_lane_0]
if {$partition eq "NULL"} {
  error "no partition u_lane_0"
}
set partitions {}
foreach inst [dict get $by_master [[$partition getMaster] getName]] {
  lappend partitions [list [[$inst getBBox] xMin] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
set edge [$die xMin]
set previous west
foreach entry $partitions {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set label [expr {$previous eq "west" ? "west" : "$previous to [$inst getName]"}]
  puts "channel $label: [um [expr {[$box xMin] - $edge}]]"
  set edge [$box xMax]
  set previous [$inst getName]
}
puts "channel east: [um [expr {[$die xMax] - $edge}]]"
set partition_bottom [[$partition getBBox] yMin]
set partition_top [[$partition getBBox] yMax]

# rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set south_rows {}
set strip_rows {}
foreach row $rows {
  lassign $row x1 y1 x2 y2
  foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    if {$x1 < [$box xMax] && [$box xMin] < $x2} {
      if {$y2 <= $partition_bottom} {
        lappend south_rows $y1
      } elseif {$y1 >= $partition_top} {
        lappend strip_rows $y1
      }
      break
    }
  }
}
set south_rows [lsort -unique -integer $south_rows]
set strip_rows [lsort -unique -integer $strip_rows]
puts "south band: [llength $south_rows] rows from y [um [lindex $south_rows 0]] to [um [lindex $south_rows end]]"
puts "strip: [llength $strip_rows] rows from y [um [lindex $strip_rows 0]]"

# row halo
dict for {name insts} $by_master {
  set gaps [dict create west {} south {} east {} north {}]
  foreach inst $insts {
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row x1 y1 x2 y2
      if {$x1 < [$box xMax] && [$box xMin] < $x2} {
        if {$y2 <= [$box yMin]} {
          dict lappend gaps south [expr {[$box yMin] - $y2}]
        } elseif {$y1 >= [$box yMax]} {
          dict lappend gaps north [expr {$y1 - [$box yMax]}]
        }
      } elseif {$y1 < [$box yMax] && [$box yMin] < $y2} {
        if {$x2 <= [$box xMin]} {
          dict lappend gaps west [expr {[$box xMin] - $x2}]
        } elseif {$x1 >= [$box xMax]} {
          dict lappend gaps east [expr {$x1 - [$box xMax]}]
        }
      }
    }
  }
  set sides {}
  dict for {side values} $gaps {
    if {[llength $values]} {
      lappend sides $side [um [tcl::mathfunc::min {*}$values]]
    } else {
      lappend sides $side none
    }
  }
  puts "row halo $name: [join $sides " "]"
}

# signal pins
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  dict set tracks $layer x [lsort -unique -integer [$grid getGridX]]
  dict set tracks $layer y [lsort -unique -integer [$grid getGridY]]
}
set pins {}
set unplaced 0
set off_track 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$side in {south north}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [list [$box getDX] [$box getDY] x] width depth axis
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [list [$box getDY] [$box getDX] y] width depth axis
  }
  if {![dict exists $tracks $layer $axis] || [lsearch -sorted -integer [dict get $tracks $layer $axis] $along] < 0} {
    incr off_track
  }
  lappend pins [list [$bterm getName] $side $layer $along $width $depth]
}
if {![llength $pins]} {
  error "no signal pin in [$block getName]"
}
puts "signal pins: [llength $pins]"
puts "signal pins unplaced: $unplaced"
puts "signal pins off track: $off_track"
foreach side {north south west east} {
  set layers {}
  set widths {}
  set depths {}
  set count 0
  foreach pin $pins {
    lassign $pin name pin_side layer along width depth
    if {$pin_side eq $side} {
      incr count
      lappend layers $layer
      lappend widths $width
      lappend depths $depth
    }
  }
  puts "pins $side: $count, [join [lsort -unique $layers] " "], width [microns [lsort -unique -integer $widths]],\
    depth [microns [lsort -unique -integer $depths]]"
}

# ports by bus
set buses [dict create]
foreach pin $pins {
  lassign $pin name side layer along
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    lassign [list $name 0] bus bit
  }
  dict set buses $bus $bit [list $side $layer $along]
}
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set sides {}
  set layers {}
  set positions {}
  foreach bit [lsort -integer [dict keys $bits]] {
    lassign [dict get $bits $bit] side layer along
    lappend sides $side
    lappend layers $layer
    lappend positions $along
  }
  set sides [lsort -unique $sides]
  set axis [expr {[lindex $sides 0] in {south north} ? "x" : "y"}]
  set sorted [lsort -integer $positions]
  set count [dict size $bits]
  set noun [expr {$count == 1 ? "pin" : "pins"}]
  set line "port $bus: $count $noun, [join $sides " "], [join [lsort -unique $layers] " "], $axis [um [lindex $sorted 0]]"
  if {$count > 1} {
    append line " to [um [lindex $sorted end]]"
  }
  set steps [lsort -unique -integer [differences $positions]]
  if {[llength $steps] == 1} {
    append line ", step [um $steps]"
  }

  # lane N against lane 0 and against its own partition's pins, bit by bit
  set inst NULL
  if {[regexp {^(.+)_(\d+)$} $bus -> family lane] && [dict exists $buses ${family}_0]} {
    set inst [$block findInst u_lane_$lane]
  }
  if {$inst ne "NULL"} {
    set across 0
    dict for {bit place} $bits {
      set iterm [$inst findITerm [expr {$count == 1 ? $family : "$family\[$bit\]"}]]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        incr across [expr {$centre == [lindex $place 2]}]
      }
    }
    if {$lane > 0} {
      set first [dict get $buses ${family}_0]
      set shift [expr {[lindex $sorted 0] - [lindex [lsort -integer -index 2 [dict values $first]] 0 2]}]
      set repeated 0
      dict for {bit place} $bits {
        if {[dict exists $first $bit] && [lindex $place 2] - [lindex [dict get $first $bit] 2] == $shift} {
          incr repeated
        }
      }
      set pitch [expr {[lindex [lindex $partitions 1] 0] - [lindex [lindex $partitions 0] 0]}]
      append line ", lane 0 plus [um $shift] ([format %.3f [expr {double($shift) / $pitch}]] lane pitches)\
        on $repeated of $count"
    }
    append line ", across from u_lane_$lane on $across of $count"
  }
  puts $line
}

# signal wires by layer, and over each macro
set bands [dict create]
dict for {name insts} $by_master {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set bands $name [list $low $high $boxes]
}
set lengths [dict create]
set over [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[llength $previous]} {
      lassign $previous previous_x previous_y
      set layer [[$decoder getLayer] getName]
      dict incr lengths $layer [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      set x1 [expr {min($x, $previous_x)}]
      set x2 [expr {max($x, $previous_x)}]
      set y1 [expr {min($y, $previous_y)}]
      set y2 [expr {max($y, $previous_y)}]
      dict for {name band} $bands {
        lassign $band low high boxes
        if {$y2 < $low || $y1 > $high} {
          continue
        }
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$y1 == $y2 && $by1 < $y1 && $y1 < $by2} {
            set inside [expr {min($x2, $bx2) - max($x1, $bx1)}]
          } elseif {$x1 == $x2 && $bx1 < $x1 && $x1 < $bx2} {
            set inside [expr {min($y2, $by2) - max($y1, $by1)}]
          } else {
            continue
          }
          if {$inside > 0} {
            dict incr over [list $name $layer] $inside
          }
        }
      }
    }
    set previous [list $x $y]
  }
}
if {![dict size $lengths]} {
  puts "signal wire: not routed"
} else {
  set total 0
  set highest 7
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $lengths [$layer getName]]} {
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} {
      continue
    }
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
    puts "signal wire $name: [um $length]"
    incr total $length
  }
  puts "signal wire total: [um $total]"
  dict for {name band} $bands {
    set layers {}
    foreach layer [$tech getLayers] {
      if {[dict exists $over [list $name [$layer getName]]]} {
        lappend layers "[$layer getName] [um [dict get $over [list $name [$layer getName]]]]"
      }
    }
    puts "signal wire over $name: [expr {[llength $layers] ? [join $layers ", "] : "none"}]"
  }
}

# supply pins
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  set shapes 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "supply pins $name: $shapes, [join [lsort -unique $layers] " "]"
}

# power straps
# The M3 and M4 squares of the via stacks are fill shapes, not straps.
set straps [dict create]
set cuts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
          set params [$via getViaParams]
          set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
          set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
          dict lappend cuts [[$params getCutLayer] getName] [list $pitch_x $pitch_y]
        }
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
      set centre [expr {$vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      set shape [list [$net getName] $vertical $width $centre [$box getWireShapeType]]
      dict lappend straps [[$box getTechLayer] getName] $shape
    }
  }
}

# Pitch is read per net between consecutive strap centres, spacing between each strap and its nearest
# strap of the other net. The offset is the first strap's centre, as add_pdn_stripe places it.
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
    continue
  }
  if {![dict exists $straps $name]} {
    puts "straps $name: none"
    continue
  }
  set shapes [dict get $straps $name]
  set vertical [most_common [lmap shape $shapes {lindex $shape 1}]]
  set width [most_common [lmap shape $shapes {lindex $shape 2}]]
  set kind [most_common [lmap shape $shapes {lindex $shape 4}]]
  set centres {}
  foreach shape $shapes {
    lassign $shape net shape_vertical shape_width centre
    if {$shape_vertical == $vertical && $shape_width == $width} {
      lappend centres [list $centre $net]
    }
  }
  set centres [lsort -unique $centres]
  set centres [lsort -integer -index 0 $centres]
  set pitches {}
  set counts {}
  foreach net [lsort -unique [lmap entry $centres {lindex $entry 1}]] {
    set own {}
    foreach entry $centres {
      if {[lindex $entry 1] eq $net} {
        lappend own [lindex $entry 0]
      }
    }
    lappend pitches {*}[differences $own]
    lappend counts "$net [llength $own]"
  }
  set gaps {}
  set count [llength $centres]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $centres $index] centre net
    set nearest {}
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour >= 0 && $neighbour < $count && [lindex $centres $neighbour 1] ne $net} {
        lappend nearest [expr {abs([lindex $centres $neighbour 0] - $centre)}]
      }
    }
    if {[llength $nearest]} {
      lappend gaps [expr {[tcl::mathfunc::min {*}$nearest] - 2 * $width}]
    }
  }
  set origin [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set line "straps $name: [expr {$vertical ? "vertical" : "horizontal"}] [string tolower $kind], width [um $width]"
  if {[llength $gaps]} {
    append line ", spacing [um [expr {[most_common $gaps] / 2.0}]]"
  }
  append line ", pitch [um [expr {[most_common $pitches] / 2.0}]]"
  append line ", offset [um [expr {[lindex $centres 0 0] / 2.0 - $origin}]]"
  puts "$line, [join $counts ", "]"
}
foreach name [lsort -dictionary [dict keys $cuts]] {
  lassign [most_common [dict get $cuts $name]] x y
  puts "supply vias $name: cut pitch [um $x] x [um $y]"
}
