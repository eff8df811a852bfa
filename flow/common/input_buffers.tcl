# INPUT BUFFERS
# Setup repair takes buffers out where it can: in the top's second whole
# sign-off run one input (host_req_valid[7]) and in the partition's fifth
# one input (dev_cpl_valid[1]) were left meeting logic with no buffer
# between. Each input that drives anything but a single buffer (or nothing,
# as the reserved inputs) gets a buffer back beside its pin, of the level's
# INPUT_BUFFER_CELL: strong enough in the partition to drive the long way to
# the root clock gate, which a BUFx2 made 16 ps too slow at the top. This comes after
# the last repair, so that the repairs themselves run as before. scan_en and
# test_mode are held by case analysis in every mode and keep their direct
# loads, as the tree of scan_en needs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    if {[$bterm getName] in {clk scan_en test_mode}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getMTerm] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(INPUT_BUFFER_CELL) -net [$net getName] -location [list $x $y] \
        -buffer_name input_restore -net_name input_restore
    puts "input buffer restored on [$bterm getName]"
}
