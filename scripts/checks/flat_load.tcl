# LIBRARIES AND NETLISTS
# With no LEF read the design is linked for timing alone, with its hierarchy
# kept, so that each partition copy takes its own parasitics by its path.
# In the views session the partition is its timing model instead.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set partitions $::env(CHECK_PARTITIONS)
set views [expr {$::env(CHECK_SESSION) eq "views"}]
if {!$views} {
    read_verilog $::env(CHECK_PARTITION_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier $::env(CHECK_TOP)

# PARASITICS
read_spef $::env(CHECK_TOP_SPEF)
if {!$views} {
    foreach instance $partitions {
        read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
    }
}

# CONSTRAINTS
if {$::env(CHECK_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# CLOCKS
# Before the top's tree is built every clock is ideal, as if that tree were
# balanced against the partitions' own trees.
if {$::env(CHECK_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

puts "session $::env(CHECK_SESSION) corner $::env(CHECK_CORNER) side $::env(CHECK_SIDE)"
source scripts/checks/annotation.tcl
