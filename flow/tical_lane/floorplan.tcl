# scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, which has the same QN polarity.
# The S5 flops take the lowest threshold, because corr_data leaves them only 160 ps to its pins.
# SE joins scan_en now so that placement and repair see its load, while SI stays open until the
# chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^fir\[[0-9]+\]\.u_fir/corrected} [string map {\\ {}} $name]]} {
    set vt SL
  }
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

# placement bands
# The data flow runs south to north. Each FIR column, with the coefficients of its sub-ADC, is held to
# its own x range in sub-ADC order across the middle band. The S5 flops and the inverters behind them,
# also moved to the lowest threshold, go to a strip just under the corr_data pins. The placer puts the
# rest of the coefficient bank and the input word south of the band, and the decision capture,
# correlators and crossings north of it. The column regions bind global placement only and are removed
# before legalization. The S5 region admits only its own cells, so five rows above the strip take repair
# and port buffers.
proc guide_region {block name box members} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [expr {int(0.054 * $dbu)}]
set row [expr {int(0.270 * $dbu)}]
set column_pitch [expr {[$core dx] / 32}]
set channel [expr {10 * $site}]
set fir_south [expr {[$core yMin] + int(0.08 * [$core dy] / $row) * $row}]
set fir_north [expr {[$core yMin] + int(0.64 * [$core dy] / $row) * $row}]
set s5_north [expr {[$core yMax] - 5 * $row}]
set s5_south [expr {$s5_north - 8 * $row}]
set owner {}
set coefficients {}
set s5_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^fir\[[0-9]+\]\.u_fir/corrected} $name]} {
    lappend s5_cells $inst
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[regexp {^(INV|BUF)(x\w+)_ASAP7_75t_} [$master getName] -> kind drive]} {
        [$load getInst] swapMaster [[ord::get_db] findMaster "$kind${drive}_ASAP7_75t_SL"]
        lappend s5_cells [$load getInst]
      }
    }
  } elseif {[regexp {^fir\[([0-9]+)\]\.u_fir/} $name -> sub_adc]} {
    dict set owner $inst $sub_adc
  } elseif {[regexp {^u_coef_bank/(offset|gain|skew)_(active|shadow)} $name -> - bank]} {
    dict lappend coefficients $bank $inst
  }
}

# A coefficient flop joins the column that reads it first, searching its fanout breadth first through
# at most eight cells, so a shadow flop follows its own active copy ahead of the mean removal that
# reaches every column. Synthesis flattens the coefficient arrays into names that don't always carry
# the sub-ADC.
foreach bank {active shadow} {
  foreach inst [dict get $coefficients $bank] {
    set frontier [list $inst]
    set seen [dict create $inst 1]
    for {set depth 0} {$depth < 8 && ![dict exists $owner $inst] && [llength $frontier]} {incr depth} {
      set next {}
      foreach cell $frontier {
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            set reader [$load getInst]
            if {[dict exists $owner $reader] && ![dict exists $owner $inst]} {
              dict set owner $inst [dict get $owner $reader]
            }
            if {![dict exists $seen $reader]} {
              dict set seen $reader 1
              lappend next $reader
            }
          }
        }
      }
      set frontier $next
    }
  }
}

set columns {}
dict for {inst sub_adc} $owner {
  dict lappend columns $sub_adc $inst
}
for {set sub_adc 0} {$sub_adc < 32} {incr sub_adc} {
  set west [expr {[$core xMin] + ($sub_adc * $column_pitch + $channel / 2) / $site * $site}]
  set east [expr {[$core xMin] + (($sub_adc + 1) * $column_pitch - $channel / 2) / $site * $site}]
  guide_region $block fir_$sub_adc [list $west $fir_south $east $fir_north] [dict get $columns $sub_adc]
}
guide_region $block s5 [list [$core xMin] $s5_south [$core xMax] $s5_north] $s5_cells
set free 0
foreach inst [concat {*}[dict values $coefficients]] {
  if {![dict exists $owner $inst]} {
    incr free
  }
}
puts "bands: [dict size $owner] cells in 32 FIR columns, $free coefficient flops left free, [llength $s5_cells] in the S5 strip"
