source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_2_route.odb 5_1_grt.sdc

# Extraction re-encodes the routed wires and drops the router's patch shapes (M2 end caps and M3
# extensions at stacked vias), so this session writes the SPEF and never the database.
set spef $::env(OBJECTS_DIR)/5_2_route_vt.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
puts "vt_parasitics: wrote $spef"
