# HOLD REPAIR
# The delay cells pad hold with about twice the delay of a buffer of their
# area, so the top's host inputs need a third of the cells. They are freed for
# this repair alone, because on a setup path they are slow.
proc repair_hold {margin} {
    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}
