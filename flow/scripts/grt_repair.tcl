# HCU repair after global routing

# Repair slew and capacitance on the routed estimates
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
puts "grt_repair: before timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report the result and keep the guides of the final routes
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_report.tcl]
clock_report "global route"
puts "grt_repair: after timing repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
