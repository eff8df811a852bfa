read_db $::env(STAGE_INPUT)

# LIBRARIES
# Stages behind the clock tree time and repair every corner of REPAIR_CORNERS
# in one session, the earlier stages and the views one corner.
if {[info exists ::env(REPAIR_CORNERS)]} {
    define_corners {*}$::env(REPAIR_CORNERS)
    foreach corner $::env(REPAIR_CORNERS) {
        foreach lib $::env(TOP_CORNER_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty $lib
    }
}

# CONSTRAINTS
# Behind the tree the port delays count from the mean clock arrival, which
# the SDC finds only with the clock propagated.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(SETRC_TCL)

# The clock is routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

set_dont_use $::env(LAYOUT_DONT_USE)
source flow/common/hold_repair.tcl
source flow/top/routing.tcl

# Settings that only the place-and-route tool takes stand in its hook.
if {$::env(TOP_PNR_HOOK) ne ""} {
    source $::env(TOP_PNR_HOOK)
}
