# DESIGN
source flow/top/load.tcl
source flow/common/eco.tcl
read_spef $::env(ROUTE_DIR)/fch_top.spef

# VIOLATIONS AFTER DETAILED ROUTE
set paths [eco_write_violations $::env(STAGE_DIR)/before.tsv $::env(STAGE_DIR)/before_electrical.rpt 1]
eco_write_trials $::env(STAGE_DIR)/trials.tsv $paths $::env(ECO_TRIAL_ENDPOINTS)
