if {![info exists summary_file]} {
    set summary_file $::env(STAGE_DIR)/summary.rpt
}
set summary [open $summary_file w]

# SLACK BY CORNER
# A session of one corner (the views) names no scene.
if {[info exists ::env(REPAIR_CORNERS)]} {
    set scenes $::env(REPAIR_CORNERS)
} else {
    set scenes [list $::env(VIEW_CORNER)]
}
puts $summary [format "%-8s %10s %10s %10s %10s %8s" corner setup_wns setup_tns hold_wns hold_tns failing]
foreach corner $scenes {
    set row [list $corner]
    set failing 0
    set choice [expr {[llength $scenes] > 1 ? [list -scenes $corner] : {}}]
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side {*}$choice -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst [get_property [lindex [find_timing_paths -path_delay $side {*}$choice -sort_by_slack] 0] slack]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend row [format %.1f $worst] [format %.1f $total]
        incr failing [llength $paths]
    }
    puts $summary [format "%-8s %10s %10s %10s %10s %8d" {*}$row $failing]
}

# CLOCK TREE
# Arrival at the top's register clock pins, and at each partition's clock pin,
# which the tree puts ahead of the registers by the partition's own insertion
# delay. Clock gates are left out, as they are in the sign-off figures.
if {[info exists ::clock_tree_built]} {
    set arrivals {}
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell] || $cell eq "fch_port"} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $summary [format "register clock pins %d, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, worst slew %.1f ps" \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $worst_slew]
    foreach pin [get_pins u_port*/clk] {
        puts $summary [format "%-14s arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max]]
    }
}

# AREA
# The partitions count as macros, fill does not count.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core [expr {double([$core_box dx]) * [$core_box dy]}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
puts $summary [format "cell and macro area %.0f um2, utilization %.1f%%, instances %d" \
    [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [expr {100.0 * $area / $core}] $cells]
close $summary
set summary [open $summary_file]
puts [read $summary]
close $summary
