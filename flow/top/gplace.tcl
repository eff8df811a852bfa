# DESIGN
source flow/top/load.tcl

# SPINE REGIONS
# Left free, the placer spreads the request stages anywhere along their buses. The west stage of every lane is held
# in the middle third of the west column and the rest of each partition's spine next to that partition, so that the
# port paths stay short and the long wires run between registers. The placer keeps other cells out of a region, so
# the regions hold only for this step, and legalization and repair later move cells freely.
source $::env(PLAN)
set block [ord::get_db_block]
foreach key [array names region_box] {
    set region($key) [odb::dbRegion_create $block spine_$key]
    odb::dbBox_create $region($key) {*}[lmap value $region_box($key) { ord::microns_to_dbu $value }]
    set group($key) [odb::dbGroup_create $region($key) spine_$key]
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_spine\[\d+\]\.u_spine\.(head_|u_head_|g_lane\[\d+\]\.(west_|u_west_))} $name]} {
        $group(west) addInst $inst
    } elseif {[regexp {^g_spine\[(\d+)\]\.u_spine\.} $name -> number] || [regexp {^u_reset\.rst_port_n\[(\d+)\]} $name -> number]} {
        $group(u_port$number) addInst $inst
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) -random_seed $::env(TOP_PLACE_SEED) \
    -routability_target_rc_metric $::env(TOP_ROUTABILITY_TARGET)
foreach key [array names region_box] {
    odb::dbGroup_destroy $group($key)
    odb::dbRegion_destroy $region($key)
}

# SCAN FLOP PLACES
# The chains are ordered from these places before the detailed placement. The partitions' chains have ports of
# their own, so only the top's scan ports are listed.
set dbu [$block getDbUnitsPerMicron]
set places [open $::env(STAGE_DIR)/flops.tsv w]
puts $places "kind\tname\tx\ty\tfirst_stage"
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        set first_stage 0
        foreach pattern $::env(TOP_SYNC_FIRST_STAGES) {
            if {[string match $pattern [$inst getName]]} {
                set first_stage 1
            }
        }
        puts $places "flop\t[$inst getName]\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]\t$first_stage"
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain] && $chain >= $::env(TOP_FIRST_CHAIN)} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $places "pin\t[$bterm getName]\t$x\t$y\t0"
    }
}
close $places

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/fch_top.odb
