set db [ord::get_db]
set block [ord::get_db_block]

# CHAINS
set ends [dict create]
set members [dict create]
set rows [open $::env(SCAN_CHAINS_TSV)]
gets $rows
while {[gets $rows line] >= 0} {
    lassign [split $line \t] chain scan_in scan_out flop
    dict set ends $chain [list $scan_in $scan_out]
    dict lappend members $chain $flop
}
close $rows

# Removes a cell whose outputs drive nothing, then the drivers of its inputs
# that are left driving nothing in turn.
proc drop_unloaded {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set left [$net getITerms]
        if {![llength [$net getBTerms]] && [llength $left] == 1 && [[lindex $left 0] isOutputSignal]} {
            drop_unloaded [[lindex $left 0] getInst]
        }
    }
}

# STITCHING
# SDFH has only QN, so every link inverts the shifted data.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set stitched 0
dict for {chain names} $members {
    lassign [dict get $ends $chain] scan_in scan_out
    set port [$block findBTerm $scan_in]
    set link [$port getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block $scan_in]
        $port connect $link
    }
    foreach name $names {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "scan flop $name not found"
        }
        [$flop findITerm SI] connect $link
        set output [$flop findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${chain}_$stitched"]
            $output connect $link
        }
        incr stitched
    }

    # The RTL ties the output low. Its driver, and the tie behind that, go
    # once they drive nothing, and a buffer from the last flop takes over.
    set port [$block findBTerm $scan_out]
    set out_net [$port getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            drop_unloaded [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $out_net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
puts "scan: $stitched flops in [dict size $members] chains"
