# DESIGN
source flow/port/load.tcl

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
# Paths are mended before the clock tree, so that the report below shows what
# the RTL has to shorten and not what sizing can still win.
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
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(PORT_DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(PORT_DESIGN).v
