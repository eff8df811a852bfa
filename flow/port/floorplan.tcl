# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(PORT_DESIGN)
read_sdc $::env(SYNTH_SDC)
source $::env(SETRC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

# OUTLINE
set outline [list 0 0 $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
initialize_floorplan -die_area $outline -core_area $outline -site $::env(SITE)
source $::env(TRACKS_TCL)

# MACROS
source flow/port/macros.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# POWER GRID
source flow/port/pdn.tcl

# PINS
source $::env(PIN_SCRIPT)

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(PORT_DESIGN).def
