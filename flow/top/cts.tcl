# DESIGN
source flow/top/load.tcl
estimate_parasitics -placement

# CLOCK TREE
# The partitions' clock pins are sinks with the insertion delay of their
# timing models, so each is reached that much ahead of the top's registers.
clock_tree_synthesis {*}$::env(TOP_CTS_ARGS)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_hold $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/timing_report.tcl
source flow/top/summary.tcl

# RESULTS
write_db $::env(STAGE_DIR)/fch_top.odb
