# DESIGN
source flow/port/load.tcl
source flow/common/eco.tcl
set design $::env(STAGE_DIR)/$::env(PORT_DESIGN)
set edits [regexp -all -line -inline {^[^#\s].*$} [read [open $::env(ECO_EDITS)]]]

if {[llength $edits] == 0} {
    # NOTHING TO FIX
    # The routed database goes on as it is, with its parasitics and markers.
    write_db $design.odb
    write_def $design.def
    file copy -force $::env(ROUTE_DIR)/$::env(PORT_DESIGN).spef $design.spef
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

    # M6 BAND
    # Held for the route as in the route stage, and removed afterwards.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [lmap value $::env(M6_BAND) {expr {round($value * $dbu)}}]
    set keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] {*}$band]
    $keep_out setExceptPGNetsObstruction

    # DETAILED ROUTE
    set tech [ord::get_db_tech]
    set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
    odb::dbObstruction_destroy $keep_out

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
source flow/port/summary.tcl
