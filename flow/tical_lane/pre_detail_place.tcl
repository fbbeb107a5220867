# The FIR column regions hold their cells during global placement only. The global placer lets other cells
# into the columns, and legalizing those against the regions piled them into the rows along the columns'
# south and north edges at full density, where detailed routing stalled. The S5 strip stays a region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match fir_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match fir_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
