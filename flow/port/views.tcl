# DESIGN
source flow/port/load.tcl
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# TIMING MODEL
# Written with the partition's own derates. They go only into the model's
# setup and hold arcs, whose clock and data paths inside the partition the
# top cannot derate; its delay arcs come out underated either way, and the
# top derates those itself.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(PORT_DESIGN)_$corner -cell_name $::env(PORT_DESIGN) \
    $::env(STAGE_DIR)/$::env(PORT_DESIGN)_$corner.lib

# CLOCK AT THIS CORNER
# With one corner loaded the summary gives that corner's own clock figures,
# the slew among them, which is limited at typical.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set summary_file $::env(STAGE_DIR)/summary_$corner.rpt
    source flow/port/summary.tcl
}

# ABSTRACT
# Written once, from the slow session; the layout is the same in every corner.
# The merged abstract closes the pin rows with wide shapes, which the top's
# wires landing on the pins must keep the wide spacing from, so a second one
# keeps the shapes as laid out and the two are joined after.
if {$corner eq "slow"} {
    write_abstract_lef $::env(STAGE_DIR)/$::env(PORT_DESIGN)_merged.lef
    write_abstract_lef -bloat_factor 0 $::env(STAGE_DIR)/$::env(PORT_DESIGN)_exact.lef
}
