# DESIGN
source flow/port/load.tcl

# M6 BAND
# The legalizer takes a partial blockage as a full one, so the blockage is
# removed once the cells are spread.
set band_blockage [create_blockage -region $::env(M6_BAND) -max_density $::env(BAND_MAX_DENSITY)]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $band_blockage

# SCAN FLOP PLACES
# The chains are ordered from these places before the detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [open $::env(STAGE_DIR)/flops.tsv w]
puts $places "kind\tname\tx\ty\tfirst_stage"
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        set first_stage 0
        foreach pattern $::env(SYNC_FIRST_STAGES) {
            if {[string match $pattern [$inst getName]]} {
                set first_stage 1
            }
        }
        puts $places "flop\t[$inst getName]\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]\t$first_stage"
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $places "pin\t[$bterm getName]\t$x\t$y\t0"
    }
}
close $places

# RESULTS
report_design_area
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
