set reports $::env(STAGE_DIR)

# SUMMARY
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# PATHS BY KIND
set registers [all_registers -clock_pins]
set captures [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
report_checks -path_delay max -from $registers -to $captures -group_path_count 5 -fields {fanout cap} -digits 1 > $reports/setup_register.rpt
report_checks -path_delay max -from $inputs -to $captures -group_path_count 5 -fields {fanout cap} -digits 1 > $reports/setup_input.rpt
report_checks -path_delay max -from $registers -to $outputs -group_path_count 5 -fields {fanout cap} -digits 1 > $reports/setup_output.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt

# FAILING ENDPOINTS
# One line an endpoint with the port or register where its worst path starts,
# and a count by the units at both ends.
set table [open $reports/failing_paths.tsv w]
puts $table "slack_ps\tstart\tend"
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set start [regsub {/CLK$} [get_full_name [get_property $path startpoint]] {}]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $table "[format %.1f $slack]\t$start\t$end"
    set pair "[lindex [split $start .] 0] -> [lindex [split $end .] 0]"
    if {[regexp {^(\w+)\[} $start -> bus]} {
        set pair "$bus -> [lindex [split $end .] 0]"
    }
    if {![dict exists $pairs $pair]} {
        dict set pairs $pair [list $slack 0]
    }
    lassign [dict get $pairs $pair] worst count
    dict set pairs $pair [list [expr {min($worst, $slack)}] [incr count]]
}
close $table
set summary [open $reports/failing_units.rpt w]
puts $summary [format "%-44s %10s %8s" "start -> end" "worst_ps" endpoints]
foreach {pair values} [lsort -stride 2 -real -index {1 0} $pairs] {
    puts $summary [format "%-44s %10.1f %8d" $pair {*}$values]
}
close $summary
