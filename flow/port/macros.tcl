set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The retry banks, west to east in the order of their names.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 2} {
    error "expected two $::env(SRAM_MASTER) instances, found [llength $srams]"
}
set srams [lsort -index 0 $srams]

# Heights are on the least common step of the rows and the M4 tracks, so that
# the macro's M4 pins sit on tracks and its edges on row boundaries.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]

# Centred in the middle third of the height.
set master [[lindex $srams 0 1] getMaster]
set die_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
set y [expr {$die_height / 3 + ($die_height / 3 - [$master getHeight]) / 2}]
set y [expr {round(double($y) / $step) * $step}]

set site_width [$site getWidth]
set x [expr {round($::env(SRAM_WEST_X) * $dbu)}]
foreach pair $srams {
    lassign $pair name inst
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $::env(SRAM_ORIENT)
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + round($::env(SRAM_CHANNEL) * $dbu)}]
    set x [expr {round(double($x) / $site_width) * $site_width}]
    puts "SRAM $name at [$inst getLocation] [$inst getOrient]"
}
