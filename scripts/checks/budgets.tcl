source scripts/checks/flat_load.tcl

# REFERENCE
# Each partition copy counts its budgets from its own reference register,
# the one that its own constraints take as the mean clock arrival. The
# arrival there is taken midway between early and late, as the budgets are.
set side $::env(CHECK_SIDE)
set period [get_property [get_clocks clk] period]
proc pin_time {pin kind} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${kind}_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e6} {
            lappend values $value
        }
    }
    return $values
}

# PORT TIMES
# For every pin of every copy: the arrival at the pin and the time that the
# other side requires there, both counted from the copy's reference.
foreach instance $::env(CHECK_PARTITIONS) {
    set reference [get_pins $instance/$::env(CHECK_REFERENCE)]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at $instance/$::env(CHECK_REFERENCE)"
    }
    set mean [expr {($early + $late) / 2.0}]
    puts [format "reference %s %.2f" $instance $mean]
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        if {$side eq "max"} {
            set arrival [pin_time $pin arrival_max]
            set slack [pin_time $pin slack_max]
            if {![llength $arrival] || ![llength $slack]} {
                puts "untimed $instance $name"
                continue
            }
            set arrival [tcl::mathfunc::max {*}$arrival]
            set slack [tcl::mathfunc::min {*}$slack]
        } else {
            set arrival [pin_time $pin arrival_min]
            set slack [pin_time $pin slack_min]
            if {![llength $arrival] || ![llength $slack]} {
                puts "untimed $instance $name"
                continue
            }
            set arrival [tcl::mathfunc::min {*}$arrival]
            set slack [tcl::mathfunc::min {*}$slack]
        }
        puts [format "port %s %s %s %.2f %.2f %.2f" $instance $name $direction [expr {$arrival - $mean}] $slack $period]
    }
}
