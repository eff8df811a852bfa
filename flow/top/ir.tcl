# DESIGN
source flow/top/load.tcl

# M8 AND M9 RESISTANCE
# The platform gives the bump mesh layers no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FULL-LOAD POWER
# Each partition counts with its estimate plus its two SRAMs, since its abstract view carries no power.
set_power_activity -input -activity $::env(TOP_INPUT_ACTIVITY)
set partition_watts [expr {($::env(TOP_PARTITION_MW) + 2 * $::env(TOP_SRAM_MW)) * 1e-3}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fch_port"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    }
}
report_power > $::env(STAGE_DIR)/power.rpt

# STATIC DROP FROM THE BUMPS
set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/$net.vsrc \
        -voltage_file $::env(STAGE_DIR)/$net.voltage.csv -error_file $::env(STAGE_DIR)/$net.errors.txt
}
