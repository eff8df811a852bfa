# DESIGN
read_db $::env(STAGE_INPUT)
define_corners {*}$::env(MODE_CORNERS)
foreach corner $::env(MODE_CORNERS) {
    foreach lib $::env(CORNER_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# The parasitics go in ahead of the constraints, because the port delays
# take their reference register from the clock arrivals at every corner.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
if {[llength $::env(MODE_SDC)] == 0} {
    error "no SDC file for this mode"
}
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC_OUT)
