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

# WORST PATHS
# Every path through a partition's pins, the worst to each endpoint. A path
# is owned at each end by the partition copy that holds the pin, or by the top.
set side $::env(CHECK_SIDE)
if {$side ne "none"} {
    set worst [lindex [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $side] {
        list [get_property $path slack] $path
    }]] 0 1]
    puts [format "worst %.2f %s %s" [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    set boundary [get_pins -of_objects [get_cells $partitions]]
    if {$views} {
        set crossing [concat \
            [find_timing_paths -path_delay $side -to $boundary -group_path_count 1000000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay $side -from [get_cells $partitions] -group_path_count 1000000 \
                -endpoint_path_count 1]]
    } else {
        set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 \
            -endpoint_path_count 1]
    }
    foreach path $crossing {
        puts [format "path %.2f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# CLOCK ARRIVALS
if {$::env(CHECK_CLOCK_TREE) && !$views} {
    source scripts/checks/clock_figures.tcl
}
