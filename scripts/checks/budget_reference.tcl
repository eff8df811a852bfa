# Port budget reference trace: how a timer takes the reference register of
# the port budgets (the register nearest the mean clock arrival) on a routed
# level at one corner. It prints the reference register, the mean arrival,
# the reference register's early and late arrival, and the setup and hold
# paths to and from the named ports, with the clock paths expanded. It runs
# in any timer that takes OpenSTA's commands, so that two timers can be set
# side by side on the same netlist, parasitics and constraints. It judges
# nothing: it is a record of figures, named in runs/ by the run that made it.
#
# Environment: TRACE_LIBS (Liberty files of the corner), TRACE_NETLIST,
# TRACE_TOP, TRACE_SPEF, TRACE_SDC, TRACE_OUTPUTS and TRACE_INPUTS (port
# patterns), and TRACE_DB (a database, read in place of the netlist where the
# timer has no Verilog reader of its own).

foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(TRACE_DB)] && $::env(TRACE_DB) ne ""} {
    read_db $::env(TRACE_DB)
} else {
    read_verilog $::env(TRACE_NETLIST)
    link_design $::env(TRACE_TOP)
}
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
if {$reference eq ""} {
    error "budget trace: the SDC set no reference register"
}
puts "reference register: [get_full_name $reference]"
puts [format "mean clock arrival: %.1f ps" [mean_clock_arrival clk]]
puts "reference register arrival (early:late):"
report_arrival $reference

puts "\n=== setup, to the outputs"
report_checks -to [get_ports $::env(TRACE_OUTPUTS)] -path_delay max -format full_clock_expanded -digits 1
puts "\n=== hold, to the outputs"
report_checks -to [get_ports $::env(TRACE_OUTPUTS)] -path_delay min -format full_clock_expanded -digits 1
puts "\n=== setup, from the inputs"
report_checks -from [get_ports $::env(TRACE_INPUTS)] -path_delay max -format full_clock_expanded -digits 1
puts "\n=== hold, from the inputs"
report_checks -from [get_ports $::env(TRACE_INPUTS)] -path_delay min -format full_clock_expanded -digits 1
