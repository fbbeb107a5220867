source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints take their mode from SIGNOFF_MODE, as in sign-off. The flow's merged timing of both
# modes stays out of the written file.
unset -nocomplain ::env(MERGED_MODES)
set mode $::env(SIGNOFF_MODE)
set sdc_dir [file dirname $::env(SDC_FILE)]
set design $::env(DESIGN_NAME)
read_sdc $sdc_dir/$design.sdc
read_sdc $sdc_dir/${design}_$mode.sdc

# routed clock trees
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "sdc: wrote $::env(HANDOFF_SDC)"
