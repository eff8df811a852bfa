# DESIGN
source flow/top/load.tcl

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# CLOCK GATES
# The clock gate wrapper instantiates the RVT cell, whose enable setup at SS is
# about 20 ps longer than the LVT cell's. The top's gates take enables straight
# from the host ports and sit well ahead of their registers in the tree, so
# every gate is taken to the LVT cell of the same size.
set lvt_gate [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        $inst swapMaster $lvt_gate
    }
}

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
