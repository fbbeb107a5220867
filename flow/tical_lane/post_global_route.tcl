# The flow repairs slew on the first global routes and routes the new buffer nets only after that.
# Through the crowded bands those routes can detour: on the placement of commit 7f5be1b they left
# skew_coefs[103] at 399.6 ps at SS, where the margin asks for 192 ps. The slew repair therefore runs
# once more on the final global routes, with the same margins.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file dirname [info script]]/../slew_report.tcl
