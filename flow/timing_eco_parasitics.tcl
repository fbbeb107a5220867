source $::env(SCRIPTS_DIR)/load.tcl

# Extraction re-encodes the routed wires, and a database written or routed in the same session loses the
# router's patch shapes and reads back with violations all over the level. The routed database is only
# read here, and the stage reads the SPEF in a session of its own.
load_design 5_2_route.odb 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_timing_eco_before.spef
puts "timing_eco_parasitics: wrote 5_2_timing_eco_before.spef"
