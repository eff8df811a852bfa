# DESIGN
read_db $::env(STAGE_INPUT)
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

# M8 AND M9 RESISTANCE
# The platform gives the bump mesh layers no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER AT SCALE
# Each instance takes its power at the workload, from a table whose header
# names the columns instance and total_w, times the scale. Instances left out
# of the table take none, rather than the tool's own estimate.
set scale $::env(IR_SCALE)
set table [open $::env(IR_POWER_TABLE)]
set header [split [gets $table] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    error "$::env(IR_POWER_TABLE): no instance or total_w column in its header"
}
set powers [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $table

# Macros get their own power on top of the table's (pairs of master and
# watts): each SRAM its estimate, and each partition, which the table gives
# none, the power of its own run at the workload.
set block_watts [dict create {*}$::env(IR_BLOCK_POWER)]

set block [ord::get_db_block]
set total_mw 0.0
set listed 0
set unlisted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    set master [[$inst getMaster] getName]
    set watts 0.0
    if {[dict exists $powers $key]} {
        set watts [expr {[dict get $powers $key] * $scale}]
        incr listed
    } else {
        incr unlisted
    }
    if {[dict exists $block_watts $master]} {
        set watts [expr {$watts + [dict get $block_watts $master] * $scale}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total_mw [expr {$total_mw + 1e3 * $watts}]
}
if {$listed != [dict size $powers]} {
    error "$::env(IR_POWER_TABLE): [expr {[dict size $powers] - $listed}] instances are not in the design"
}
puts [format "IR power: %.3f mW at %.2f times the workload's, %d instances from the table, %d without power" \
    $total_mw $scale $listed $unlisted]

# STATIC DROP
# Without a source file a rail is fed over every node of its highest layer,
# as a partition is fed at its supply pins.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    set sources {}
    if {$::env(IR_SOURCES) ne ""} {
        set sources [list -vsrc $::env(IR_SOURCES)/$net.vsrc]
    } else {
        set sources [list -source_type FULL]
    }
    analyze_power_grid -net $net {*}$sources -voltage_file $::env(STAGE_DIR)/$net.voltage.csv \
        -error_file $::env(STAGE_DIR)/$net.errors.txt
}
