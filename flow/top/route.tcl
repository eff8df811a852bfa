# DESIGN
source flow/top/load.tcl

# PARTITION PIN EDGES
# The partition's pins are 0.084 um deep, less than a via's landing, and its
# abstract closes M5 right behind them. A via dropped onto such a pin from M4
# or M6 shorts with that obstruction, so the router gets no V4 or V5 cut within
# a strip along each partition's top and bottom edges and reaches the pins on
# M5 alone. The strips are removed after the route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set depth [ord::microns_to_dbu $::env(TOP_PIN_EDGE_STRIP)]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fch_port"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {V4 V5} {
        lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] \
            [expr {[$box yMin] + $depth}]]
        lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMax] - $depth}] \
            [$box xMax] [$box yMax]]
    }
}
foreach strip $strips {
    $strip setExceptPGNetsObstruction
}

# DETAILED ROUTE
# The layers are those of the global route. The keep-outs over the partitions
# are obstructions in the database, so the router heeds them too.
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}

# RESULTS
# Written ahead of the extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/fch_top.odb
write_def $::env(STAGE_DIR)/fch_top.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/fch_top.spef
read_spef $::env(STAGE_DIR)/fch_top.spef
source flow/common/timing_report.tcl
source flow/top/summary.tcl
