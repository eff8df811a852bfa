set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(CLOCK_GATE_CELL)

# DESIGN
set rtl_options [list -top $::env(DESIGN)]
foreach dir $::env(RTL_INCLUDES) {
    lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep their names and polarity so that equivalence and the reset
# checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The instantiated clock gates stay as written, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$::env(DESIGN).v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
