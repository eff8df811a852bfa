# DESIGN
source flow/port/load.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
# The DEF and database are written ahead of the extraction, which drops the
# router's patches.
set design $::env(STAGE_DIR)/$::env(PORT_DESIGN)
write_db $design.odb
write_def $design.def
write_verilog $design.v

# ROUTING CHECK
# The fill must leave the router's checker as clean as the route was.
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $design.spef
read_spef $design.spef

# REPORTS
source flow/common/timing_report.tcl
source flow/port/summary.tcl
write_sdc $design.sdc
