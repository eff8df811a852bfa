# CLOCK ARRIVALS
# Midway between the early and the late arrival, so that the derates do not
# count as skew. Clock gates and macros are no sinks of the tree; the macros
# are listed apart. A flop belongs to the partition copy that holds it.
set groups {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "no_arrival [get_full_name $pin]"
        continue
    }
    set midway [expr {($early + $late) / 2.0}]
    if {[get_property $instance is_macro] || [get_property [get_lib_cells -of_objects $instance] is_memory]} {
        puts [format "macro %s %.1f" [get_full_name $pin] $midway]
        continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$gate} {
        continue
    }
    set group own
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    if {[llength [split $name /]] > 2 && [lsearch -exact $::env(CHECK_PARTITIONS) $head] >= 0} {
        set group $head
    }
    dict lappend groups $group $midway
}
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s pins %d min %.1f mean %.1f max %.1f" $group [llength $values] \
        [lindex $values 0] $mean [lindex $values end]]
}
