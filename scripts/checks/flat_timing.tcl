source scripts/checks/flat_load.tcl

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
