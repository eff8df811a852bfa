# DESIGN
source flow/top/load.tcl
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set corner $::env(VIEW_CORNER)
write_timing_model -library_name fch_top_$corner -cell_name fch_top $::env(STAGE_DIR)/fch_top_$corner.lib

# CLOCK AT THIS CORNER
# With one corner loaded the summary gives that corner's own clock figures,
# the slew among them, which is limited at typical.
set summary_file $::env(STAGE_DIR)/summary_$corner.rpt
source flow/top/summary.tcl

# ABSTRACT
# Written once, from the slow session; the layout is the same in every corner.
if {$corner eq "slow"} {
    write_abstract_lef $::env(STAGE_DIR)/fch_top.lef
}
