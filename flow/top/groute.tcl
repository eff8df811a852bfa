# DESIGN
source flow/top/load.tcl

# GLOBAL ROUTE
# Overflow stops the stage, so that no detailed route starts from it.
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_hold $::env(TOP_HOLD_MARGIN)

source flow/common/input_buffers.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

# SETUP ON THE REPAIRED ROUTES
# Hold buffers and the reroute around them cost the setup repair about 3 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
report_wire_length -summary -global_route

# REPORTS
estimate_parasitics -global_routing
source flow/common/timing_report.tcl
source flow/top/summary.tcl

# RESULTS
write_db $::env(STAGE_DIR)/fch_top.odb
write_guides $::env(STAGE_DIR)/fch_top.guide
