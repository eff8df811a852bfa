.PHONY: ready-toggle birsp-credit birsp-credit-fault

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

# BIRSP CREDIT
# Every run of the top's sign-off bench list at the RTL, with a watch bound
# into the BIRsp route that ends the run if the route's credit for the places
# next to a partition runs out. The target prints the lowest credit of each
# partition over all runs. The fault run gives the route one place fewer than
# the spine holds, so the credit runs out under the BI-tag run's traffic.
CREDIT_PROBE    = tb/birsp_credit_probe.sv
CREDIT_FAULT    = $(SIM_DIR)/faults/birsp_places.sv
bench_plusargs  = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
credit_run      = $(RTL_SIM) $(SIM_FILES) $(TOP_RTL_FILES) $(CREDIT_PROBE)

birsp-credit: $(TOP_RTL_FILES) $(CREDIT_PROBE)
	@failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  echo "birsp_credit_$$number: $$plusargs"; \
	  $(call sim_run,birsp_credit_$$number,BENCH,pass) $(credit_run) $(SIM_TOP) fch_tb $$plusargs || failed=1; \
	done < <($(bench_plusargs) $(TOP_JSON)); \
	cat $(SIM_DIR)/logs/birsp_credit_[0-9]*.log | awk '/^BIRSP CREDIT partition [0-7] down to/ { \
	    if (!($$4 in lowest) || $$7 < lowest[$$4]) lowest[$$4] = $$7 } \
	  END { line = "lowest credit of partitions 0 to 7:"; \
	    for (port = 0; port < 8; port++) line = line " " (port in lowest ? lowest[port] : "none"); print line }'; \
	[ $$failed = 0 ]

birsp-credit-fault: $(TOP_RTL_FILES) $(CREDIT_PROBE)
	@mkdir -p $(dir $(CREDIT_FAULT))
	@printf 'module birsp_places_fault;\n  defparam fch_tb.dut.u_birsp_route.RESPONSE_PLACES = 4;\nendmodule\n' > $(CREDIT_FAULT)
	@$(call sim_run,birsp_credit_fault,BENCH,fail) $(credit_run) $(CREDIT_FAULT) $(SIM_TOP) fch_tb \
	  $(SIM_TOP) birsp_places_fault +test=bitag
