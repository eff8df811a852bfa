# DESIGN
read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The port delays count from the mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

puts "corner $::env(CHECK_CORNER)"
source scripts/checks/annotation.tcl
source scripts/checks/clock_figures.tcl
