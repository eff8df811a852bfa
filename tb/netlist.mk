include tools/sim.mk

.PHONY: netlist-sim netlist-sim-fault scan-port scan-top scan-port-fault scan-top-fault reset-x-port reset-x-top \
        reset-x-port-fault reset-x-top-fault bist-port bist-port-fault bist-top bist-top-fault start-port start-port-fault \
        start-top start-top-fault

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

# RESET FROM X
# The fault cuts one flop off from reset in a copy of the netlist. The
# partition's bist_done and the top's write pointer of host 0's BIRsp buffer
# both hold their value while idle, so each stays unknown after the reset.
PORT_RESET_FLOP  = u_mbist.bist_done$$_SDFFE_PP0P_
TOP_RESET_FLOP   = u_birsp_route.g_buffer[0].write_pointer[0]$$_DFF_P_
TOP_RESET_FAULT  = $(SIM_DIR)/faults/$(TOP_DESIGN)_$(TOP_SIM_STAGE)_reset.v
reset_x_run      = $(call sim_run,$(1),RESET,$(4)) $(NETLIST_SIM) $(SIM_FILES) $(SIM_MODELS) $(2) tb/reset_x_tb.sv \
                   $(3) $(SIM_TOP) reset_x_tb

$(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v: $(PORT_SIM_NETLIST) scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py --netlist $< $(SIM_LEFS) --top $(PORT_DESIGN) --cut-reset '$(PORT_RESET_FLOP)' --out $@

$(TOP_RESET_FAULT): $(TOP_SIM_NETLIST) scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py --netlist $< $(SIM_LEFS) --top $(TOP_DESIGN) --cut-reset '$(TOP_RESET_FLOP)' --out $@

reset-x-port: $(SIM_MODELS) $(PORT_SIM_NETLIST)
	@$(call reset_x_run,reset_x_port,$(PORT_SIM_NETLIST),,pass)

reset-x-top: $(SIM_MODELS) $(TOP_SIM_NETLISTS)
	@$(call reset_x_run,reset_x_top,$(TOP_SIM_NETLISTS),$(SIM_DEFINE) TOP_LEVEL,pass)

reset-x-port-fault: $(SIM_MODELS) $(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v
	@$(call reset_x_run,reset_x_port_fault,$(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v,,fail)

reset-x-top-fault: $(SIM_MODELS) $(TOP_RESET_FAULT) $(PORT_SIM_NETLIST)
	@$(call reset_x_run,reset_x_top_fault,$(TOP_RESET_FAULT) $(PORT_SIM_NETLIST),$(SIM_DEFINE) TOP_LEVEL,fail)

# BIST
# The partition testbench's own BIST runs: a clean pair of macros, and the
# stuck bit that its RTL run plants. Each run prints its cycles from the edge
# that takes bist_start to the edge that sets bist_done, and the BIST_RESULT
# that it reads. The fault runs plant a stuck bit that the clean run does not
# expect, and run the stuck bit of bank 1 on a copy of the netlist whose
# result flop for the bank has its D pin tied, so the word is reported in the
# wrong bank.
PORT_BENCH       = tb/fch_ref_pkg.sv tb/port_tb.sv
port_bench       = $(NETLIST_SIM) $(SIM_FILES) $(SIM_MODELS) $(1) $(PORT_BENCH) $(SIM_TOP) port_tb
BIST_STUCK       = +sram_fault_inst=u_bank1 +sram_fault_addr=77 +sram_fault_bit=13 +sram_fault_value=1
BIST_UNEXPECTED  = +sram_fault_inst=u_bank0 +sram_fault_addr=200 +sram_fault_bit=40 +sram_fault_value=0
PORT_BANK_FLOP   = u_mbist.result_bank$$_SDFFE_PP0P_
PORT_BANK_FAULT  = $(SIM_DIR)/faults/$(PORT_DESIGN)_bist_bank.v

$(PORT_BANK_FAULT): $(PORT_SIM_NETLIST) scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py --netlist $< $(SIM_LEFS) --top $(PORT_DESIGN) --tie '$(PORT_BANK_FLOP)' D 0 --out $@

bist-port: $(SIM_MODELS) $(PORT_SIM_NETLIST)
	@$(call sim_run,bist_port_clean,BENCH,pass) $(call port_bench,$(PORT_SIM_NETLIST)) +test=bist
	@$(call sim_run,bist_port_stuck,BENCH,pass) $(call port_bench,$(PORT_SIM_NETLIST)) +test=bist_fault $(BIST_STUCK)

bist-port-fault: $(SIM_MODELS) $(PORT_SIM_NETLIST) $(PORT_BANK_FAULT)
	@$(call sim_run,bist_port_fault,BENCH,fail) $(call port_bench,$(PORT_SIM_NETLIST)) +test=bist $(BIST_UNEXPECTED)
	@$(call sim_run,bist_port_bank_fault,BENCH,fail) $(call port_bench,$(PORT_BANK_FAULT)) +test=bist_fault $(BIST_STUCK)

# The top's BIST runs every partition's BIST at once, with the partition's
# final netlist under all eight instances: clean, with the same stuck bit in
# bank 1 of every partition, and with one stuck bit in each of two partitions
# (bank 0 of partition 2 and bank 1 of partition 6). The top bench reads the
# BIST register and every partition's BIST_RESULT and checks them against the
# planted faults. The fault runs plant an unexpected stuck bit in both macros
# of partition 5, and run the two partitions' faults with the tied bank flop in
# every partition.
TOP_BENCH        = tb/fch_tb.sv
top_bench        = $(NETLIST_SIM) $(SIM_FILES) $(SIM_MODELS) $(1) $(TOP_BENCH) $(SIM_TOP) fch_tb
TOP_BIST_STUCK   = +sram_fault_inst=u_bank1 +sram_fault_addr=77 +sram_fault_bit=9 +sram_fault_value=1
TOP_BIST_TWO     = +sram_fault_inst=u_port2.u_bank0 +sram_fault_addr=18 +sram_fault_bit=5 +sram_fault_value=0 \
                   +sram_fault2_inst=u_port6.u_bank1 +sram_fault2_addr=241 +sram_fault2_bit=58 +sram_fault2_value=1
TOP_BIST_UNEXPECTED = +sram_fault_inst=u_port5 +sram_fault_addr=3 +sram_fault_bit=62 +sram_fault_value=1

bist-top: $(SIM_MODELS) $(TOP_SIM_NETLISTS)
	@$(call sim_run,bist_top_clean,BENCH,pass) $(call top_bench,$(TOP_SIM_NETLISTS)) +test=bist
	@$(call sim_run,bist_top_stuck,BENCH,pass) $(call top_bench,$(TOP_SIM_NETLISTS)) +test=bist_fault $(TOP_BIST_STUCK)
	@$(call sim_run,bist_top_two,BENCH,pass) $(call top_bench,$(TOP_SIM_NETLISTS)) +test=bist_fault $(TOP_BIST_TWO)

bist-top-fault: $(SIM_MODELS) $(TOP_SIM_NETLISTS) $(PORT_BANK_FAULT)
	@$(call sim_run,bist_top_fault,BENCH,fail) $(call top_bench,$(TOP_SIM_NETLISTS)) +test=bist $(TOP_BIST_UNEXPECTED)
	@$(call sim_run,bist_top_bank_fault,BENCH,fail) $(call top_bench,$(TOP_SIM_NETLIST) $(PORT_BANK_FAULT)) \
	  +test=bist_fault $(TOP_BIST_TWO)

# RANDOM START
# The partition testbench's reset and workload runs from random flop and latch
# states and from all ones and all zeros, with the SRAM words unknown.
START_STATES     = random:1 random:2 random:3 0 1
START_TESTS      = reset workload

start-port: $(SIM_MODELS) $(PORT_SIM_NETLIST)
	@failed=0; \
	for start in $(START_STATES); do \
	  for test in $(START_TESTS); do \
	    $(call sim_run,start_port_$${test}_$${start/:/_},BENCH,pass) $(call port_bench,$(PORT_SIM_NETLIST)) \
	      $(call sim_start,$$start) +test=$$test || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ]

# From all ones, the flop cut off from reset holds bist_done at 1 through the reset.
start-port-fault: $(SIM_MODELS) $(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v
	@$(call sim_run,start_port_fault,BENCH,fail) $(call port_bench,$(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v) \
	  $(call sim_start,0) +test=reset

# The top testbench's reset and workload runs from the same start states, with
# the partition netlist under all eight instances.
start-top: $(SIM_MODELS) $(TOP_SIM_NETLISTS)
	@failed=0; \
	for start in $(START_STATES); do \
	  for test in $(START_TESTS); do \
	    $(call sim_run,start_top_$${test}_$${start/:/_},BENCH,pass) $(call top_bench,$(TOP_SIM_NETLISTS)) \
	      $(call sim_start,$$start) +test=$$test || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ]

# From all ones, the partitions' bist_done flop cut off from reset (in the
# partition netlist under the top) holds the BIST status at 1 through the reset.
# The top's own cut write pointer, the fault of its reset check, passed this
# run from all ones and all zeros, so it does not serve here.
start-top-fault: $(SIM_MODELS) $(TOP_SIM_NETLIST) $(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v
	@$(call sim_run,start_top_fault,BENCH,fail) \
	  $(call top_bench,$(TOP_SIM_NETLIST) $(SIM_DIR)/faults/$(PORT_DESIGN)_reset.v) $(call sim_start,0) +test=reset

# ALL
netlist-sim: scan-port scan-top reset-x-port reset-x-top bist-port bist-top start-port start-top

netlist-sim-fault: scan-port-fault scan-top-fault reset-x-port-fault reset-x-top-fault bist-port-fault bist-top-fault \
                   start-port-fault start-top-fault
