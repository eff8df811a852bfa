include tools/power.mk

# POWER
POWER_BUILD        = build/power
POWER_LIBS         = $(LIBS_TYPICAL)
POWER_PERIOD_NS    = 0.851
POWER_SCRIPTS      = power/run.py power/activity.py power/power.tcl
POWER_VARS         = SIM_VERSION PNR_VERSION POWER_SIM POWER_SIM_ACTIVITY POWER_LIBS POWER_PERIOD_NS THREADS

# Idle and partial load against full load, in standard-cell power of the
# whole design, and each SRAM at full load for the IR figure (an estimate).
POWER_IDLE_LIMIT_PCT    = 15
POWER_PARTIAL_LIMIT_PCT = 38
POWER_SRAM_MW           = 3
POWER_PARTITIONS        = 8

# CELL MODELS
# The kit's RVT models, each also under its LVT name. The clock gate is the
# project's own model in sim/.
KIT_CELL_DIR       = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES     = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
POWER_CELLS        = $(POWER_BUILD)/cells/asap7_cells.v
MACRO_MODELS       = sim/asap7_cells.sv sim/fakeram_256x64.sv

$(POWER_CELLS): power/cell_models.py $(addprefix $(KIT_CELL_DIR)/,$(KIT_CELL_FILES)) sim/asap7_cells.sv
	$(PYTHON) power/cell_models.py --kit-dir $(KIT_CELL_DIR) --files $(KIT_CELL_FILES) \
	  --skip ICGx1_ASAP7_75t_R --own-models sim/asap7_cells.sv --out $@

# PARTITION NETLIST
PORT_POWER_NETLIST = $(FINAL_DIR)/$(PORT_DESIGN).v
PORT_POWER_SPEF    = $(FINAL_DIR)/$(PORT_DESIGN).spef
PORT_POWER_ENV     = POWER_DESIGN=$(PORT_DESIGN) POWER_SDC=$(SYNTH_SDC) POWER_DB=

# The finishing stage writes both beside the final database.
$(PORT_POWER_NETLIST) $(PORT_POWER_SPEF): $(PORT_FINAL)

# TOP NETLIST
# The top is measured on its final netlist and SPEF. An earlier stage can be
# named for a trial (POWER_TOP_STAGE=groute); its netlist is written from
# that stage's database, its wires are estimated from placement, and every
# figure that rests on it is marked as an estimate.
POWER_TOP_STAGE   ?= final
ifeq ($(POWER_TOP_STAGE),final)
TOP_POWER_NETLIST  = $(TOP_BUILD)/final/$(TOP_DESIGN).v
TOP_POWER_SPEF     = $(TOP_BUILD)/final/$(TOP_DESIGN).spef
TOP_POWER_DB       =

$(TOP_POWER_NETLIST) $(TOP_POWER_SPEF):
	@echo "$@ is missing: it comes from the top's routing, and POWER_TOP_STAGE=groute gives a trial on the global-routed top" >&2
	@exit 1
else
TOP_POWER_DB       = $(TOP_BUILD)/$(POWER_TOP_STAGE)/$(TOP_DESIGN).odb
TOP_POWER_NETLIST  = $(POWER_BUILD)/top_netlist/$(TOP_DESIGN)_$(POWER_TOP_STAGE).v
TOP_POWER_SPEF     =

$(TOP_POWER_NETLIST): $(TOP_POWER_DB) power/netlist.tcl
	@mkdir -p $(@D)
	POWER_DB=$(TOP_POWER_DB) POWER_NETLIST=$@ $(PNR) power/netlist.tcl > $(@D)/netlist_$(POWER_TOP_STAGE).log
endif
TOP_POWER_ENV      = POWER_DESIGN=$(TOP_DESIGN) POWER_SDC=$(TOP_SDC) POWER_DB=$(TOP_POWER_DB) \
                     POWER_LIBS='$(POWER_LIBS) $(PARTITION_LIB_TYPICAL)' SETRC_TCL=$(SETRC_TCL)

# The top's runs simulate the whole design at gate level: the top's netlist
# with the final partition netlist in all eight places. Each partition is
# measured with its own parasitics, the top's own cells with the top's.
POWER_BLOCKS       = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
BLOCK_OPTIONS      = --blocks '$(POWER_BLOCKS)' --block-netlist $(PORT_POWER_NETLIST) --block-spef $(PORT_POWER_SPEF) \
                     --block-env "$(PORT_POWER_ENV) POWER_LIBS='$(POWER_LIBS)'"

# WORKLOAD RUNS
# power_run: name, level, workload, bench top, bench files, plusargs, scope,
# netlist, parasitics, SRAMs, extra options, environment, other inputs,
# block netlists
define power_run
$(POWER_BUILD)/$(1)/files.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(5) $(MACRO_MODELS) $(POWER_CELLS) $(14) $(8) > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; fi

$(POWER_BUILD)/$(1)/inputs.sha: FORCE | $(POWER_BUILD)/$(1)/files.f $(POWER_CELLS) $(8) $(9) $(13) $(14)
	$$(call stamp,$(5) $(MACRO_MODELS) $(POWER_CELLS) $(8) $(9) $(13) $(14) $(POWER_SCRIPTS) $(POWER_LIBS) $(POWER_BUILD)/$(1)/files.f,$(POWER_VARS))

$(POWER_BUILD)/$(1)/power.json: $(POWER_BUILD)/$(1)/inputs.sha
	env POWER_LIBS='$(POWER_LIBS)' $(12) $(PYTHON) power/run.py --name $(1) --level $(2) --workload $(3) \
	  --bench-top $(4) --files $(POWER_BUILD)/$(1)/files.f --plusargs '$(6)' --scope $(7) \
	  --netlist $(8) --spef '$(9)' --srams $(10) $(11) --period-ns $(POWER_PERIOD_NS) \
	  --sim '$(POWER_SIM)' --activity '$(POWER_SIM_ACTIVITY)' --pnr '$(PNR)' --out $(POWER_BUILD)/$(1)
endef

PORT_BENCH_FILES   = tb/fch_ref_pkg.sv tb/port_tb.sv tb/port_power_tb.sv
TOP_BENCH_FILES    = tb/fch_tb.sv tb/fch_power_tb.sv
TOP_OPTIONS        = --stage $(POWER_TOP_STAGE) $(BLOCK_OPTIONS)
TOP_INPUTS         = $(TOP_SDC_FILES) $(PARTITION_LIB_TYPICAL) $(PORT_POWER_SPEF) $(PORT_SDC)

$(eval $(call power_run,port_full,partition,full,port_power_tb,$(PORT_BENCH_FILES),+test=workload,port_power_tb/bench/dut,$(PORT_POWER_NETLIST),$(PORT_POWER_SPEF),2,--stage final,$(PORT_POWER_ENV),$(PORT_SDC)))
$(eval $(call power_run,port_idle,partition,idle,port_idle_tb,tb/port_idle_tb.sv,,port_idle_tb/dut,$(PORT_POWER_NETLIST),$(PORT_POWER_SPEF),2,--stage final --sram-idle,$(PORT_POWER_ENV),$(PORT_SDC)))
$(eval $(call power_run,top_full,top,full,fch_power_tb,$(TOP_BENCH_FILES),+test=workload,fch_power_tb/bench/dut,$(TOP_POWER_NETLIST),$(TOP_POWER_SPEF),16,$(TOP_OPTIONS),$(TOP_POWER_ENV),$(TOP_INPUTS),$(PORT_POWER_NETLIST)))
$(eval $(call power_run,top_partial,top,partial,fch_power_tb,$(TOP_BENCH_FILES),+test=partial,fch_power_tb/bench/dut,$(TOP_POWER_NETLIST),$(TOP_POWER_SPEF),16,$(TOP_OPTIONS),$(TOP_POWER_ENV),$(TOP_INPUTS),$(PORT_POWER_NETLIST)))
$(eval $(call power_run,top_idle,top,idle,fch_power_tb,$(TOP_BENCH_FILES),+test=idle,fch_power_tb/bench/dut,$(TOP_POWER_NETLIST),$(TOP_POWER_SPEF),16,$(TOP_OPTIONS) --sram-idle,$(TOP_POWER_ENV),$(TOP_INPUTS),$(PORT_POWER_NETLIST)))

POWER_RUNS         = port_full port_idle top_full top_partial top_idle
POWER_RESULTS      = $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/power.json)

# TABLE AND RATIO CHECK
$(POWER_BUILD)/summary.json: $(POWER_RESULTS) power/table.py
	$(PYTHON) power/table.py --results $(POWER_RESULTS) --partitions $(POWER_PARTITIONS) \
	  --sram-mw $(POWER_SRAM_MW) --commit $$(git describe --always --dirty) --out $@ --table $(POWER_BUILD)/table.rst

.PHONY: power power-port power-top power-check power-check-fault power-sram-fault

power-port: $(POWER_BUILD)/port_full/power.json $(POWER_BUILD)/port_idle/power.json
power-top: $(POWER_BUILD)/top_full/power.json $(POWER_BUILD)/top_partial/power.json $(POWER_BUILD)/top_idle/power.json

power-check: $(POWER_BUILD)/summary.json power/check.py
	$(PYTHON) power/check.py --summary $< --idle-limit $(POWER_IDLE_LIMIT_PCT) --partial-limit $(POWER_PARTIAL_LIMIT_PCT)

power: power-check
	@cat $(POWER_BUILD)/table.rst

# FAULT RUNS
# The ratio check is given the top's full-load run in place of its idle run,
# and must fail on the idle ratio.
power-check-fault: $(POWER_RESULTS) power/table.py power/check.py
	@mkdir -p $(POWER_BUILD)/fault
	$(PYTHON) power/table.py --results $(filter-out %/top_idle/power.json,$(POWER_RESULTS)) \
	  --substitute top_idle=$(POWER_BUILD)/top_full/power.json --partitions $(POWER_PARTITIONS) \
	  --sram-mw $(POWER_SRAM_MW) --commit fault --out $(POWER_BUILD)/fault/summary.json --table $(POWER_BUILD)/fault/table.rst
	@if $(PYTHON) power/check.py --summary $(POWER_BUILD)/fault/summary.json --idle-limit $(POWER_IDLE_LIMIT_PCT) \
	  --partial-limit $(POWER_PARTIAL_LIMIT_PCT) > $(POWER_BUILD)/fault/check.log 2>&1; then \
	  cat $(POWER_BUILD)/fault/check.log; echo "the ratio check passed an idle run with full traffic"; exit 1; fi
	@grep -q '^FAIL idle' $(POWER_BUILD)/fault/check.log
	@cat $(POWER_BUILD)/fault/check.log; echo "power-check-fault: the check failed as it must"

# The idle partition run with the memory BIST started in its window must fail
# on the SRAM selects.
power-sram-fault: $(POWER_BUILD)/port_idle/inputs.sha
	@mkdir -p $(POWER_BUILD)/fault
	@if env POWER_LIBS='$(POWER_LIBS)' $(PORT_POWER_ENV) $(PYTHON) power/run.py --name sram_fault --level partition --workload idle \
	  --bench-top port_idle_tb --files $(POWER_BUILD)/port_idle/files.f --plusargs +sram_fault --scope port_idle_tb/dut \
	  --netlist $(PORT_POWER_NETLIST) --spef $(PORT_POWER_SPEF) --srams 2 --stage final --sram-idle \
	  --period-ns $(POWER_PERIOD_NS) --sim '$(POWER_SIM)' --activity '$(POWER_SIM_ACTIVITY)' --pnr '$(PNR)' \
	  --out $(POWER_BUILD)/fault/sram > $(POWER_BUILD)/fault/sram.log 2>&1; then \
	  cat $(POWER_BUILD)/fault/sram.log; echo "the SRAM check passed an idle run with BIST running"; exit 1; fi
	@grep -q 'SRAM selected or unknown in the idle window' $(POWER_BUILD)/fault/sram.log
	@tail -n 1 $(POWER_BUILD)/fault/sram.log; echo "power-sram-fault: the check failed as it must"
