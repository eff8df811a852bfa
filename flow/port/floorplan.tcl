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

# SPINE PIN EDGE
# The south edge carries the spine's pins, and in the band the horizontal
# routes have M2 and M4 only. No cell stands in the rows along that edge, so
# that the pins' wires turn into the core over free M2 and M4.
# The taps and end caps in those rows stay, so the blockage spans the gaps
# between them.
set block [ord::get_db_block]
set depth [ord::microns_to_dbu $::env(SOUTH_PIN_KEEPOUT)]
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < $depth} {
        lappend fixed [list [$box xMin] [$box xMax]]
    }
}
set x 0
foreach span [lsort -integer -index 0 $fixed] {
    lassign $span low high
    if {$low > $x} {
        odb::dbBlockage_create $block $x 0 $low $depth
    }
    set x [expr {max($x, $high)}]
}
set die_width [ord::microns_to_dbu $::env(DIE_WIDTH)]
if {$x < $die_width} {
    odb::dbBlockage_create $block $x 0 $die_width $depth
}

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(PORT_DESIGN).def
