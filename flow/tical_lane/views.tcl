source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

# Views are read by the top in the functional mode. They take no port driver, which the model would
# count into every arc, and no source latency, which the top sets for itself.
unset -nocomplain ::env(MERGED_MODES)
set ::writing_views 1
set sdc_dir [file dirname $::env(SDC_FILE)]
read_sdc $sdc_dir/tical_lane.sdc
read_sdc $sdc_dir/tical_lane_func.sdc

set stage [string index [file tail $::env(VIEW_ODB)] 0]
set spef [file rootname $::env(VIEW_ODB)].spef
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name tical_lane_$corner $::env(VIEW_DIR)/tical_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tical_lane.lef
}
