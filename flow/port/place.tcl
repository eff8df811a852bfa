# DESIGN
source flow/port/load.tcl

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# CLOCK GATES
# The root gate takes its enable from the device valids ahead of the tree,
# and the LVT cell's enable setup at SS is about 16 ps shorter than that of
# the RVT cell that the wrapper instantiates, so every gate is swapped.
set lvt_gate [[ord::get_db] findMaster $::env(LAYOUT_CLOCK_GATE_CELL)]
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
