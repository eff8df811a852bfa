# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
if {$::env(POWER_SPEF) ne ""} {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_DESIGN)
} else {
    read_db $::env(POWER_DB)
}

# The SDC's port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Before the final database the wires are estimated from placement.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(SETRC_TCL)
    estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "ACTIVITY BEGIN"
report_activity_annotation
puts "ACTIVITY END"

# POWER
puts "POWER BEGIN"
report_power
puts "POWER END"
