# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fch_top
read_sdc $::env(TOP_SDC)
source $::env(SETRC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

# DIE AND ROWS
source $::env(STAGE_DIR)/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(TRACKS_TCL)

# PARTITIONS
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fch_port"} {
        lappend partitions [$inst getName]
    }
}
foreach name $partitions {
    lassign $partition_place($name) x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# PARTITION KEEP-OUTS
# The top may route M6 only over the third of each partition next to the spine, and M7 anywhere.
# The keep-outs hold the router's signal wires off the partitions. The supply
# grid keeps its own halo round each partition and lands on its supply pins,
# so the keep-outs except the supply nets: drawn for them too, they put the
# grid's via stacks just outside a partition's edge within spacing of an
# obstruction that has no metal in the layout.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set inset [ord::microns_to_dbu $::env(TOP_KEEPOUT_INSET)]
foreach name $partitions {
    set box [lmap value $partition_m6_closed($name) { ord::microns_to_dbu $value }]
    set keepouts [list [odb::dbObstruction_create $block $m6 {*}$box]]
    set outline [[$block findInst $name] getBBox]
    foreach layer $::env(TOP_KEEPOUT_LAYERS) {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] [$outline xMin] \
            [expr {[$outline yMin] + $inset}] [$outline xMax] [expr {[$outline yMax] - $inset}]]
    }
    foreach keepout $keepouts {
        $keepout setExceptPGNetsObstruction
    }
}

# PINS
foreach place $pin_places {
    lassign $place name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(TOP_ROW_HALO) -halo_width_y $::env(TOP_ROW_HALO)

# POWER GRID
source flow/top/pdn.tcl

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/fch_top.odb
write_def $::env(STAGE_DIR)/fch_top.def
