# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
lassign $::env(M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(M6_STRAP) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' M4 rails meet the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo [lrepeat 4 $::env(SRAM_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
