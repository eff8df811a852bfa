# VIOLATIONS
# One row a violating endpoint: setup at the setup corner, hold at the hold
# corner. With stages set, each setup row is followed by its worst path, one
# row a driving pin. Slew and capacitance go to a file of their own.
proc eco_write_violations {file_name electrical_file {stages 0}} {
    set out [open $file_name w]
    puts $out "kind\tcorner\tslack_ps\tendpoint\tstart"
    set setup_paths [find_timing_paths -path_delay max -scenes $::env(ECO_SETUP_CORNER) -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach path $setup_paths {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $out [format "setup\t%s\t%.2f\t%s\t%s" $::env(ECO_SETUP_CORNER) [get_property $path slack] $end $start]
        if {$stages} {
            eco_write_stages $out $end $path
        }
    }
    foreach path [find_timing_paths -path_delay min -scenes $::env(ECO_HOLD_CORNER) -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set end [get_property $path endpoint]
        set setup_slack [get_property $end slack_max]
        puts $out [format "hold\t%s\t%.2f\t%s\t%s\t%.2f" $::env(ECO_HOLD_CORNER) [get_property $path slack] \
            [get_full_name $end] [get_full_name [get_property $path startpoint]] $setup_slack]
    }
    close $out
    report_check_types -max_slew -max_capacitance -violators > $electrical_file
    return $setup_paths
}

# Driving pins of a path: instance, cell, cell delay, wire delay into the next
# pin, fanout, and whether the cell is a buffer.
proc eco_write_stages {out end path} {
    set points [get_property $path points]
    for {set index 1} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        set previous [get_property [lindex $points [expr {$index - 1}]] arrival]
        set arrival [get_property $point arrival]
        set next [lindex $points [expr {$index + 1}]]
        set wire [expr {$next eq "" ? 0.0 : [get_property $next arrival] - $arrival}]
        set net [get_nets -of_objects $pin]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
        set buffer [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
        set edge_net [expr {[llength [get_ports -quiet -of_objects $net]] > 0}]
        set input_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == input"]]
        if {$input_net ne "" && [llength [get_ports -quiet -of_objects $input_net]] > 0} {
            set edge_net 1
        }
        puts $out [format "stage\t\t%.2f\t%s\t%s\t%s\t%s\t%d\t%d\t%d" [expr {$arrival - $previous}] $end \
            [get_full_name $inst] $cell [format %.2f $wire] $loads $buffer $edge_net]
    }
}

# SIZING TRIALS
# Each cell on a failing path is tried at every allowed size of its family,
# one at a time, and put back. The slack of the endpoint at each size goes to
# the plan, which chooses.
proc eco_allowed {cell} {
    foreach pattern $::env(LAYOUT_DONT_USE) {
        if {[string match $pattern $cell]} {
            return 0
        }
    }
    return 1
}

proc eco_write_trials {file_name setup_paths limit} {
    set out [open $file_name w]
    puts $out "endpoint\tinstance\tcell\tslack_ps"
    foreach path [lrange $setup_paths 0 [expr {$limit - 1}]] {
        set end_object [get_property $path endpoint]
        set end [get_full_name $end_object]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            if {![regexp {^([A-Z0-9]+x)\d} $cell -> family] || [$db_inst isDoNotTouch]
                    || [llength [get_pins -quiet -of_objects $inst -filter "is_register_clock"]] > 0} {
                continue
            }
            set suffix [lindex [split $cell _] end]
            set sizes {}
            foreach lib_cell [get_lib_cells -quiet */${family}*_ASAP7_75t_$suffix] {
                lappend sizes [get_name $lib_cell]
            }
            foreach lib_cell [lsort -unique $sizes] {
                if {$lib_cell eq $cell || ![eco_allowed $lib_cell] || ![regexp "^${family}\\d" $lib_cell]} {
                    continue
                }
                if {[catch {replace_cell $inst $lib_cell}]} {
                    continue
                }
                puts $out [format "%s\t%s\t%s\t%.2f" $end [get_full_name $inst] $lib_cell [get_property $end_object slack_max]]
                replace_cell $inst $cell
            }
        }
    }
    close $out
}

# EDITS
# The edit list calls these. Every instance whose cell changed or that is new
# is found against the snapshot, so the list only records what the snapshot
# cannot see: the nets of a removed buffer and the nets named by the router.
proc eco_snapshot {} {
    set ::eco_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_cells [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_nets {}
}

proc eco_net_names {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    return $names
}

# remove_buffers with no instance strips every buffer in the design, the
# clock tree too, so a name that is not found stops the session instead.
proc eco_unbuffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_unbuffer: no instance $name"
    }
    lappend ::eco_nets {*}[eco_net_names $inst]
    remove_buffers [get_cells $name]
}

proc eco_upsize {pin_name buffer_cell} {
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set larger {}
    if {[regexp {^([A-Z0-9]+x)(\d+)} $cell -> family drive]} {
        set suffix [lindex [split $cell _] end]
        foreach lib_cell [get_lib_cells -quiet */${family}*_ASAP7_75t_$suffix] {
            set name [get_name $lib_cell]
            if {[regexp "^${family}(\\d+)" $name -> size] && $size > $drive && [eco_allowed $name]} {
                lappend larger [list $size $name]
            }
        }
    }
    if {[llength $larger] > 0} {
        replace_cell $inst [lindex [lsort -integer -index 0 $larger] 0 1]
    } else {
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
            -buffer_name eco_drive -net_name eco_drive
    }
}

proc eco_reroute {name} {
    lappend ::eco_nets $name
}

proc eco_changed_insts {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unchanged cells are locked while the changed ones are legalised, so that
# only new and resized cells move.
proc eco_legalize {changed} {
    set held {}
    set moving [dict create]
    foreach inst $changed {
        dict set moving [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc eco_destroy_wires {changed} {
    set names $::eco_nets
    foreach inst $changed {
        lappend names {*}[eco_net_names $inst]
    }
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
