# DESIGN
source flow/top/load.tcl
source flow/common/eco.tcl
set design $::env(STAGE_DIR)/fch_top
set edits [regexp -all -line -inline {^[^#\s].*$} [read [open $::env(ECO_EDITS)]]]

if {[llength $edits] == 0} {
    # NOTHING TO FIX
    # The routed database goes on as it is, with its parasitics and markers.
    write_db $design.odb
    write_def $design.def
    file copy -force $::env(ROUTE_DIR)/fch_top.spef $design.spef
    file copy -force $::env(ROUTE_DIR)/drc.rpt $::env(STAGE_DIR)/drc.rpt
    puts "no edits, the routed database is written unchanged"
} else {
    # EDITS
    eco_snapshot
    global_route -start_incremental
    source $::env(ECO_EDITS)
    set changed [eco_changed_insts]
    puts "new or resized instances: [llength $changed]"

    # LEGALIZATION AND GLOBAL ROUTE
    eco_legalize $changed
    check_placement -verbose
    puts "nets to route again: [eco_destroy_wires $changed]"
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

    # PARTITION PIN EDGES
    # As in the route stage, no V4 or V5 cut may land on a partition pin.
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
            lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] \
                [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
        }
    }
    foreach strip $strips {
        $strip setExceptPGNetsObstruction
    }

    # DETAILED ROUTE
    set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    foreach strip $strips {
        odb::dbObstruction_destroy $strip
    }

    # RESULTS
    # Written ahead of the extraction, which drops the router's patches.
    write_db $design.odb
    write_def $design.def
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $design.spef
}

# REPORTS
read_spef $design.spef
eco_write_violations $::env(STAGE_DIR)/after.tsv $::env(STAGE_DIR)/after_electrical.rpt
source flow/common/timing_report.tcl
source flow/top/summary.tcl
