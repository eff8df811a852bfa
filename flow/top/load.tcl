read_db $::env(STAGE_INPUT)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(SETRC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
source flow/top/routing.tcl

# Settings that only the place-and-route tool takes stand in its hook.
if {$::env(TOP_PNR_HOOK) ne ""} {
    source $::env(TOP_PNR_HOOK)
}
