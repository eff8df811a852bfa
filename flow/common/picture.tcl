# LAYOUT PICTURE
# Arguments come in the environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG
# and PICTURE_WIDTH in pixels.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Straps hide the cells, so the supply wiring stays out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
