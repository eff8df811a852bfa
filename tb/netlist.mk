include tools/sim.mk

.PHONY: netlist-sim netlist-sim-fault scan-port scan-top scan-port-fault scan-top-fault

# NETLISTS
# The partition's final netlist, and the top's netlist of TOP_SIM_STAGE with
# that partition netlist under each of its eight instances. A missing netlist
# stops the target: make has no rule for it here.
PORT_SIM_NETLIST = $(FINAL_DIR)/$(PORT_DESIGN).v
TOP_SIM_STAGE   ?= final
TOP_SIM_NETLIST  = $(TOP_BUILD)/$(TOP_SIM_STAGE)/$(TOP_DESIGN).v
TOP_SIM_NETLISTS = $(TOP_SIM_NETLIST) $(PORT_SIM_NETLIST)
SIM_DIR          = build/sim
SIM_LEFS         = $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(PARTITION_LEF),--lef $(lef))
SIM_RUN          = $(PYTHON) scripts/sim_run.py
sim_run          = $(SIM_RUN) --name $(1) --log $(SIM_DIR)/logs/$(1).log --pass-line '$(2) PASS' \
                   --fail-line '$(2) FAIL' --expect $(3) --

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT cells have the same
# functions, so copies under the LVT names are made here; the RVT file stays in
# for the clock gates.
KIT_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS       = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODEL_DIR)/empty.v
SRAM_MODEL       = sim/fakeram_256x64.sv
SIM_MODELS       = $(SIM_DIR)/cells/models.f

$(SIM_MODELS): $(KIT_MODELS) $(SRAM_MODEL)
	@mkdir -p $(@D)
	@rm -f $@.next
	@for model in $(KIT_MODELS); do \
	  copy=$(@D)/$$(basename $$model .v | sed 's/_RVT_/_LVT_/; s/^empty$$/empty_lvt/').v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $$copy; \
	  echo $$copy >> $@.next; \
	done
	@printf '%s\n' $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(KIT_MODEL_DIR)/empty.v $(SRAM_MODEL) >> $@.next
	@mv $@.next $@

# SCAN SHIFT
# The chains are traced in the netlist (length, inversion and the scan input
# that each scan output reaches), then flushed with scan_en and test_mode
# asserted, and the ports must show exactly the traced chains. The trace exits
# 3 on a broken chain; both parts run, so a fault shows in each.
define scan_check
	@mkdir -p $(SIM_DIR)/$(1)
	@status=0; $(PYTHON) scripts/scan_trace.py $(foreach netlist,$(2),--netlist $(netlist)) $(SIM_LEFS) --top $(3) \
	  --table $(SIM_DIR)/$(1)/chains.tsv --include $(SIM_DIR)/$(1)/chains.svh || status=$$?; \
	case $$status in 0) trace=pass ;; 3) trace=fail ;; *) trace=error ;; esac; \
	echo "$(1): chain trace $$trace"; \
	simulation=0; $(call sim_run,$(1),SCAN,$(5)) $(NETLIST_SIM) $(SIM_FILES) $(SIM_MODELS) $(2) tb/scan_shift_tb.sv \
	  $(SIM_INCLUDE) $(SIM_DIR)/$(1) $(4) $(SIM_TOP) scan_shift_tb || simulation=$$?; \
	[ $$trace = $(5) ] && [ $$simulation = 0 ]
endef

scan-port: $(SIM_MODELS) $(PORT_SIM_NETLIST)
	$(call scan_check,scan_port,$(PORT_SIM_NETLIST),$(PORT_DESIGN),,pass)

scan-top: $(SIM_MODELS) $(TOP_SIM_NETLISTS)
	$(call scan_check,scan_top,$(TOP_SIM_NETLISTS),$(TOP_DESIGN),$(SIM_DEFINE) TOP_LEVEL,pass)

# The middle flop of chain 5 (the top's own chain 100) takes its scan input
# from the middle of the next chain.
scan-port-fault: $(SIM_MODELS) $(PORT_SIM_NETLIST)
	$(PYTHON) scripts/netlist_fault.py --netlist $(PORT_SIM_NETLIST) $(SIM_LEFS) --top $(PORT_DESIGN) \
	  --rewire-scan 5 --out $(SIM_DIR)/faults/$(PORT_DESIGN)_scan.v
	$(call scan_check,scan_port_fault,$(SIM_DIR)/faults/$(PORT_DESIGN)_scan.v,$(PORT_DESIGN),,fail)

scan-top-fault: $(SIM_MODELS) $(TOP_SIM_NETLISTS)
	$(PYTHON) scripts/netlist_fault.py --netlist $(TOP_SIM_NETLIST) $(SIM_LEFS) --top $(TOP_DESIGN) \
	  --rewire-scan 100 --out $(SIM_DIR)/faults/$(TOP_DESIGN)_scan.v
	$(call scan_check,scan_top_fault,$(SIM_DIR)/faults/$(TOP_DESIGN)_scan.v $(PORT_SIM_NETLIST),$(TOP_DESIGN),$(SIM_DEFINE) TOP_LEVEL,fail)

# ALL
netlist-sim: scan-port scan-top

netlist-sim-fault: scan-port-fault scan-top-fault
