# DESIGN
source flow/port/load.tcl

# GLOBAL ROUTE
# Overflow stops the stage, so that no detailed route starts from it.
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# The test-mode net is constant in the functional constraints, which hides its
# slew from the repair, so it is repaired with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
source flow/common/input_buffers.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
source flow/common/timing_report.tcl
source flow/port/summary.tcl

# RESULTS
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
write_guides $::env(STAGE_DIR)/$::env(PORT_DESIGN).guide
