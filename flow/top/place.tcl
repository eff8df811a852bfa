# DESIGN
source flow/top/load.tcl

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# REPAIR
# Port buffers, then slew, load and fan-out, which gives scan_en its tree.
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Slew repair alone leaves the spine's long nets on chains of small buffers, so setup is repaired here already, on
# ideal clocks, before the slack of the placement is read.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
source flow/common/timing_report.tcl

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/fch_top.odb
write_def $::env(STAGE_DIR)/fch_top.def
write_verilog $::env(STAGE_DIR)/fch_top.v
