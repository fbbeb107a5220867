# The FIR column and S5 regions have served placement. Tree and repair buffers join no group, and the
# ten-site channels between columns can't hold them, so the regions are removed before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The platform estimates clock wires at 51 ohm/um, and the trunks run on M5 at about 19.
set_wire_rc -clock -layer M5
