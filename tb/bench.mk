.PHONY: ready-toggle

# READY TOGGLE
# The top testbench's ready_toggle run forces every partition's ready flop,
# so it runs at the RTL only and stays off the sign-off bench list.
RTL_SIM_DIR     = $(SIM_DIR)/rtl
TOP_RTL_FILES   = $(RTL_SIM_DIR)/fch_top.f

$(TOP_RTL_FILES): $(TOP_JSON) $(wildcard sim/*.sv)
	@mkdir -p $(@D)
	printf '%s\n' $(wildcard sim/*.sv) $(call json_list,$(TOP_JSON),files) tb/fch_tb.sv > $@

ready-toggle: $(TOP_RTL_FILES)
	@$(call sim_run,ready_toggle,BENCH,pass) $(RTL_SIM) $(SIM_FILES) $(TOP_RTL_FILES) $(SIM_DEFINE) FCH_TB_FORCE \
	  $(SIM_TOP) fch_tb +test=ready_toggle

