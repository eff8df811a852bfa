# DESIGN
source flow/top/load.tcl

# GLOBAL ROUTE
# The route may end with overflow, which this trial measures.
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
report_wire_length -summary -global_route

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/common/timing_report.tcl

# RESULTS
write_db $::env(STAGE_DIR)/fch_top.odb
write_guides $::env(STAGE_DIR)/fch_top.guide
