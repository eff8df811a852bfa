# DESIGN
source flow/port/load.tcl

# M6 BAND
# The global route leaves the band to the top, but the detailed router still
# takes M6 there where it is short of tracks. An obstruction that spares the
# supply nets holds the band for the route and is removed afterwards, so
# that neither the database nor the abstract keeps it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [lmap value $::env(M6_BAND) {expr {round($value * $dbu)}}]
set keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] {*}$band]
$keep_out setExceptPGNetsObstruction

# DETAILED ROUTE
# The layers are those of the global route.
set tech [ord::get_db_tech]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
odb::dbObstruction_destroy $keep_out

# RESULTS
# Written ahead of the extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(PORT_DESIGN).def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/$::env(PORT_DESIGN).spef
read_spef $::env(STAGE_DIR)/$::env(PORT_DESIGN).spef
source flow/common/timing_report.tcl
source flow/port/summary.tcl
