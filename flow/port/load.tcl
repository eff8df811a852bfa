read_db $::env(STAGE_INPUT)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SYNTH_SDC)
source $::env(SETRC_TCL)

# The clock is routed on M5, whose resistance is well below the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

set_dont_use $::env(LAYOUT_DONT_USE)
source flow/port/routing.tcl
