# DESIGN
source flow/port/load.tcl
estimate_parasitics -placement

# ROOT GATE
# The enable of the root gate is the OR of the input valids, from the device
# pins on the north edge and the spine pins on the south edge, and it meets
# the gate's clock about one insertion delay ahead of the registers. The
# placer puts the gate beside the clock pin, 95 um from the device valids, so
# it and the cell that drives its enable are moved to the middle of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst $::env(ROOT_GATE)]
set moved [list $root]
foreach iterm [[[$root findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend moved [$iterm getInst]
    }
}
lassign $::env(ROOT_GATE_AT) x y
foreach inst $moved {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# SRAM CLOCKS
# Each bank's gate drives the 25 fF clock pin of its SRAM, far too much for
# an ICGx1 (about 400 ps of slew). The gate is moved beside the pin and a
# buffer put between them, so that the pin becomes a sink of the register
# tree and is balanced with the flops that drive it.
foreach bank $::env(SRAM_BANKS) {
    set pin [[$block findInst $bank.u_macro] findITerm clk]
    set box [$pin getBBox]
    set x [expr {double([$box xMax]) / $dbu + $::env(SRAM_CLOCK_OFFSET)}]
    set y [expr {double([$box yMin]) / $dbu}]
    [$block findInst $bank.u_gate.u_icg] setLocation [expr {round(($x + 1.0) * $dbu)}] [$box yMin]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $bank.u_macro/clk] \
        -buffer_name ${bank}_clock -net_name ${bank}_clock -location [list $x $y]]
    set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

# The tree builder moves clock gates, and took the root gate from the channel
# to east of u_bank1 once the band was placed at a lower density, 27 um from
# the cell that drives its enable. The gate is held where it was put.
$root setPlacementStatus FIRM

# CLOCK TREE
clock_tree_synthesis {*}$::env(CTS_ARGS)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# The test-mode net is constant in the functional constraints, which hides its
# slew from the repair, so it is repaired with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/timing_report.tcl
source flow/port/summary.tcl

# RESULTS
write_db $::env(STAGE_DIR)/$::env(PORT_DESIGN).odb
