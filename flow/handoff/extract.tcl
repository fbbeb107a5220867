# Extraction rewrites the routed wires in memory and drops the router's patch shapes, so this session
# writes parasitics only and never a database.
read_db $::env(HANDOFF_ODB)

set corner $::env(HANDOFF_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "extract: wrote $::env(HANDOFF_SPEF)"
