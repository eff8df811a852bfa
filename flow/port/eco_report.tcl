# DESIGN
source flow/port/load.tcl
source flow/common/eco.tcl
read_spef $::env(ROUTE_DIR)/$::env(PORT_DESIGN).spef

# VIOLATIONS AFTER DETAILED ROUTE
set paths [eco_write_violations $::env(STAGE_DIR)/before.tsv $::env(STAGE_DIR)/before_electrical.rpt 1]
eco_write_trials $::env(STAGE_DIR)/trials.tsv $paths $::env(ECO_TRIAL_ENDPOINTS)
