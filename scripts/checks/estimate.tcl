# DESIGN
read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
source $::env(SETRC_TCL)

# WIRES
# A stand-in for the extraction of the routed level: wires estimated from the
# global routes, written out with the netlist and placement they belong to.
set design [[ord::get_db_block] getName]
estimate_parasitics -global_routing -spef_file $::env(CHECK_OUT)/$design.spef
write_verilog $::env(CHECK_OUT)/$design.v
write_def $::env(CHECK_OUT)/$design.def
