# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and threshold, which keeps the QN
# polarity. SE joins scan_en here so that placement and repair see its load. SI stays open until the
# chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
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
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
