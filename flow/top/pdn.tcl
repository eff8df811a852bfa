# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid top -layer M2 -width $::env(RAIL_WIDTH) -followpins
lassign $::env(TOP_M3_STRAPS) m3_width m3_spacing m3_pitch m3_offset
add_pdn_stripe -grid top -layer M3 -width $m3_width -spacing $m3_spacing -pitch $m3_pitch -offset $m3_offset
lassign $::env(TOP_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 STRAPS
lassign $::env(TOP_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# BUMP MESH
source $::env(STAGE_DIR)/mesh.tcl
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
    -starts_with $m8_starts_with
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
    -starts_with $m9_starts_with

# VIAS
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
# Cut pitches keep the via arrays within the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
define_pdn_grid -macro -cells fch_port -name partition -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
