# DESIGN
source flow/port/load.tcl
estimate_parasitics -placement

# TIMING MODEL
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(PORT_DESIGN)_$corner -cell_name $::env(PORT_DESIGN) \
    $::env(STAGE_DIR)/$::env(PORT_DESIGN)_$corner.lib

# ABSTRACT
# Written once, from the slow session; the layout is the same in every corner.
if {$corner eq "slow"} {
    write_abstract_lef $::env(STAGE_DIR)/$::env(PORT_DESIGN).lef
}
