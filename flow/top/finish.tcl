# DESIGN
source flow/top/load.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
# The DEF and database are written ahead of the extraction, which drops the
# router's patches. The netlist with supplies and fill is the one for LVS.
set design $::env(STAGE_DIR)/fch_top
write_db $design.odb
write_def $design.def
write_verilog $design.v
write_verilog -include_pwr_gnd $design.pg.v

# ROUTING CHECK
# The fill must leave the router's checker as clean as the route was.
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt

# PARASITICS
# The kit has one set of extraction rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $design.spef
read_spef $design.spef

# REPORTS
source flow/common/timing_report.tcl
source flow/top/summary.tcl
write_sdc $design.sdc
