# DESIGN
source flow/port/load.tcl
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# TIMING MODEL
# The top derates every arc of the model by its own 5%, so the model is
# written without the partition's derates, which would otherwise count twice
# (10 to 20 ps on the ready paths across the spine). The SRAM's own derate
# stays, because the top does not see the macro.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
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
if {$corner eq "slow"} {
    write_abstract_lef $::env(STAGE_DIR)/$::env(PORT_DESIGN).lef
}
