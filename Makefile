SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/port/config.mk
-include flow/top/top.mk
-include model/model.mk

PYTHON ?= python3
RUN_STAGE = $(PYTHON) flow/common/run_stage.py

.PHONY: all ci signoff pictures ci-port synth-port floorplan-port place-port cts-port groute-port route-port eco-port gds-port \
        final-port views-port early-port ir-port ir-scaled ir-scaled-fault stages-port clean-port model eco-check-fault \
        abstract-fault FORCE

all: views-port

# SOURCES
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
ifndef PORT_RTL
PORT_RTL := $(call json_list,$(PORT_JSON),files)
endif
ifndef PORT_INC
PORT_INC := $(call json_list,$(PORT_JSON),inc)
endif
PORT_SDC = $(wildcard constraints/fch_port/*.sdc)

# CONTENT STAMPS
# A stage is redone when the hash of its inputs and settings changes, never for
# a date alone: the stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } > $$next; \
	  if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; fi
endef

# Settings are handed to the stage scripts in the environment.
stage_env = $(foreach v,$(1),$(v)='$($(v))')

SYNTH_DIR     = $(PORT_BUILD)/synth
FLOORPLAN_DIR = $(PORT_BUILD)/floorplan
GPLACE_DIR    = $(PORT_BUILD)/gplace
SCAN_DIR      = $(PORT_BUILD)/scan
PLACE_DIR     = $(PORT_BUILD)/place
CTS_DIR       = $(PORT_BUILD)/cts
GROUTE_DIR    = $(PORT_BUILD)/groute
ROUTE_DIR     = $(PORT_BUILD)/route
ECO_DIR       = $(PORT_BUILD)/eco
FINAL_DIR     = $(PORT_BUILD)/final
VIEWS_DIR     = $(PORT_BUILD)/views

PORT_NETLIST  = $(SYNTH_DIR)/$(PORT_DESIGN).v
PORT_PLACED   = $(PLACE_DIR)/$(PORT_DESIGN).odb
PORT_CTS      = $(CTS_DIR)/$(PORT_DESIGN).odb
PORT_GROUTED  = $(GROUTE_DIR)/$(PORT_DESIGN).odb
PORT_ROUTED   = $(ROUTE_DIR)/$(PORT_DESIGN).odb
PORT_ECO      = $(ECO_DIR)/$(PORT_DESIGN).odb
PORT_FINAL    = $(FINAL_DIR)/$(PORT_DESIGN).odb

# SYNTHESIS
SYNTH_LEFS = $(CELL_LEFS) $(SRAM_LEF)
SYNTH_LIBS = $(LIBS_SLOW)
RTL_FILES = $(PORT_RTL)
RTL_INCLUDES = $(PORT_INC)
SYNTH_VARS = SYNTH_VERSION THREADS TECH_LEF SYNTH_LEFS SYNTH_LIBS DONT_USE CLOCK_GATE_CELL \
             SYNTH_SDC SYNTH_EFFORT RTL_FILES RTL_INCLUDES

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(PORT_RTL) $(SYNTH_SCRIPT) $(PORT_SDC) $(SYNTH_LIBS) $(TECH_LEF) $(SYNTH_LEFS),$(SYNTH_VARS))

$(PORT_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	@env $(call stage_env,$(SYNTH_VARS)) DESIGN=$(PORT_DESIGN) SYNTH_OUT=$(SYNTH_DIR) \
	  $(RUN_STAGE) --stage synth --log $(SYNTH_DIR)/synth.log --summary $(SYNTH_DIR)/stage.txt -- $(SYNTH)

synth-port: $(PORT_NETLIST)

# LAYOUT STAGES
LAYOUT_LIBS = $(LIBS_SLOW)
LAYOUT_VARS = PNR_VERSION THREADS PORT_DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEF SRAM_MASTER TRACKS_TCL SETRC_TCL \
              SITE LAYOUT_LIBS LAYOUT_DONT_USE HOLD_DELAY_CELLS CLOCK_GATE_CELL M6_BAND
LOAD_SCRIPTS = flow/port/load.tcl flow/port/routing.tcl flow/common/hold_repair.tcl
layout_run = @env $(call stage_env,$(LAYOUT_VARS) $(2)) $(3) STAGE_DIR=$(@D) \
  $(RUN_STAGE) --stage $(1) --log $(@D)/$(1).log --summary $(@D)/stage.txt -- $(PNR) flow/port/$(1).tcl

# FLOORPLAN
FLOORPLAN_VARS = DIE_WIDTH DIE_HEIGHT SRAM_ORIENT SRAM_WEST_X SRAM_CHANNEL SRAM_HALO TAP_CELL \
                 TAP_DISTANCE RAIL_WIDTH M5_STRAP M6_STRAP PIN_LAYER PIN_MARGIN NORTH_PINS PIN_BESIDE \
                 SCAN_FLOPS SYNTH_SDC SOUTH_PIN_KEEPOUT

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(PORT_NETLIST)
	$(call stamp,$(PORT_NETLIST) flow/port/floorplan.tcl flow/port/macros.tcl flow/port/pdn.tcl \
	  flow/common/scan_swap.tcl flow/common/pins.py $(PORT_SDC) $(LAYOUT_LIBS) \
	  $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF),$(LAYOUT_VARS) $(FLOORPLAN_VARS))

$(FLOORPLAN_DIR)/$(PORT_DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(PYTHON) flow/common/pins.py --netlist $(PORT_NETLIST) --top $(PORT_DESIGN) \
	  --width $(DIE_WIDTH) --height $(DIE_HEIGHT) --layer $(PIN_LAYER) --margin $(PIN_MARGIN) \
	  --strap "$(M5_STRAP)" --north "$(NORTH_PINS)" --beside "$(PIN_BESIDE)" --tech-lef $(TECH_LEF) --tracks $(TRACKS_TCL) \
	  --out $(@D)/pins.tcl
	$(call layout_run,floorplan,$(FLOORPLAN_VARS),NETLIST=$(PORT_NETLIST) PIN_SCRIPT=$(@D)/pins.tcl)

floorplan-port: $(FLOORPLAN_DIR)/$(PORT_DESIGN).odb

# GLOBAL PLACEMENT
GPLACE_VARS = PLACE_DENSITY BAND_MAX_DENSITY SYNTH_SDC SYNC_FIRST_STAGES

$(GPLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/$(PORT_DESIGN).odb
	$(call stamp,$(FLOORPLAN_DIR)/$(PORT_DESIGN).odb flow/port/gplace.tcl $(LOAD_SCRIPTS) $(PORT_SDC),$(LAYOUT_VARS) $(GPLACE_VARS))

$(GPLACE_DIR)/$(PORT_DESIGN).odb: $(GPLACE_DIR)/inputs.sha
	$(call layout_run,gplace,$(GPLACE_VARS),STAGE_INPUT=$(FLOORPLAN_DIR)/$(PORT_DESIGN).odb)

# SCAN CHAINS
$(SCAN_DIR)/inputs.sha: FORCE | $(GPLACE_DIR)/$(PORT_DESIGN).odb
	$(call stamp,$(GPLACE_DIR)/flops.tsv flow/common/scan_chains.py,SCAN_CHAINS)

$(SCAN_DIR)/chains.tsv: $(SCAN_DIR)/inputs.sha
	$(PYTHON) flow/common/scan_chains.py --flops $(GPLACE_DIR)/flops.tsv --chains $(SCAN_CHAINS) \
	  --out $@ --report $(@D)/chains.rpt

# DETAILED PLACEMENT
PLACE_VARS = SYNTH_SDC SCAN_OUT_BUFFER LAYOUT_CLOCK_GATE_CELL

$(PLACE_DIR)/inputs.sha: FORCE | $(SCAN_DIR)/chains.tsv
	$(call stamp,$(GPLACE_DIR)/$(PORT_DESIGN).odb $(SCAN_DIR)/chains.tsv flow/port/place.tcl flow/common/scan_stitch.tcl \
	  flow/common/timing_report.tcl $(LOAD_SCRIPTS) $(PORT_SDC),$(LAYOUT_VARS) $(PLACE_VARS))

$(PORT_PLACED): $(PLACE_DIR)/inputs.sha
	$(call layout_run,place,$(PLACE_VARS),STAGE_INPUT=$(GPLACE_DIR)/$(PORT_DESIGN).odb SCAN_CHAINS_TSV=$(SCAN_DIR)/chains.tsv)

place-port: $(PORT_PLACED)

# CORNERS
CORNER_LIBS_slow = $(LIBS_SLOW)
CORNER_LIBS_typical = $(LIBS_TYPICAL)
CORNER_LIBS_fast = $(LIBS_FAST)
REPAIR_LIBS = $(foreach corner,$(REPAIR_CORNERS),$(CORNER_LIBS_$(corner)))
REPAIR_VARS = REPAIR_CORNERS $(foreach corner,$(REPAIR_CORNERS),CORNER_LIBS_$(corner)) SYNTH_SDC \
              SETUP_MARGIN HOLD_MARGIN
REPAIR_SCRIPTS = $(LOAD_SCRIPTS) flow/port/summary.tcl flow/common/timing_report.tcl

# CLOCK TREE
CTS_VARS = $(REPAIR_VARS) ROOT_GATE ROOT_GATE_AT SRAM_BANKS SRAM_CLOCK_BUFFER SRAM_CLOCK_OFFSET CTS_ARGS

$(CTS_DIR)/inputs.sha: FORCE | $(PORT_PLACED)
	$(call stamp,$(PORT_PLACED) flow/port/cts.tcl $(REPAIR_SCRIPTS) $(PORT_SDC) $(REPAIR_LIBS),$(LAYOUT_VARS) $(CTS_VARS))

$(PORT_CTS): $(CTS_DIR)/inputs.sha
	$(call layout_run,cts,$(CTS_VARS),STAGE_INPUT=$(PORT_PLACED))

cts-port: $(PORT_CTS)

# GLOBAL ROUTE
# From here on the SDC is read with the tree built.
GROUTE_VARS = $(REPAIR_VARS) INPUT_BUFFER_CELL

$(GROUTE_DIR)/inputs.sha: FORCE | $(PORT_CTS)
	$(call stamp,$(PORT_CTS) flow/port/groute.tcl flow/common/input_buffers.tcl $(REPAIR_SCRIPTS) $(PORT_SDC) $(REPAIR_LIBS),$(LAYOUT_VARS) $(GROUTE_VARS))

$(PORT_GROUTED): $(GROUTE_DIR)/inputs.sha
	$(call layout_run,groute,$(GROUTE_VARS),STAGE_INPUT=$(PORT_CTS) CLOCK_TREE_BUILT=1)

groute-port: $(PORT_GROUTED)

# DETAILED ROUTE
ROUTE_VARS = $(REPAIR_VARS) RCX_RULES

$(ROUTE_DIR)/inputs.sha: FORCE | $(PORT_GROUTED)
	$(call stamp,$(PORT_GROUTED) flow/port/route.tcl $(REPAIR_SCRIPTS) $(PORT_SDC) $(REPAIR_LIBS) $(RCX_RULES),$(LAYOUT_VARS) $(ROUTE_VARS))

$(PORT_ROUTED): $(ROUTE_DIR)/inputs.sha
	$(call layout_run,route,$(ROUTE_VARS),STAGE_INPUT=$(PORT_GROUTED) CLOCK_TREE_BUILT=1)

# The router must leave no marker, and no partition signal may lie on M6 in
# the band that the top keeps for its spine.
$(ROUTE_DIR)/checks.rpt: $(PORT_ROUTED) flow/common/route_checks.py
	$(PYTHON) flow/common/route_checks.py --def $(ROUTE_DIR)/$(PORT_DESIGN).def --lef $(TECH_LEF) \
	  --drc $(ROUTE_DIR)/drc.rpt --layer M6 --box $(M6_BAND) --out $@

route-port: $(ROUTE_DIR)/checks.rpt

# ECO
# A report session lists the violations of the routed database and times
# each cell on a failing path at its other sizes, eco.py chooses the edits,
# and an apply session makes them and routes the changed nets again. With no
# edit the routed database goes on unchanged.
ECO_VARS = $(REPAIR_VARS) RCX_RULES ECO_SETUP_CORNER ECO_HOLD_CORNER ECO_TRIAL_ENDPOINTS ECO_HOLD_CELL \
           ECO_HOLD_CELL_PS ECO_REPAIR_BUFFER ECO_ROUTE_ITERATIONS
ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco.py
eco_plan = $(PYTHON) flow/common/eco.py plan --violations $(1)/before.tsv --electrical $(1)/before_electrical.rpt \
  --drc $(2)/drc.rpt --trials $(1)/trials.tsv --hold-cell $(ECO_HOLD_CELL) --hold-cell-ps $(ECO_HOLD_CELL_PS) \
  --repair-buffer $(ECO_REPAIR_BUFFER) --edits $(1)/edits.tcl --report $(1)/plan.rpt
eco_check = $(PYTHON) flow/common/eco.py check --level $(1) --before $(2)/before.tsv \
  --before-electrical $(2)/before_electrical.rpt --before-drc $(3)/drc.rpt --after $(2)/after.tsv \
  --after-electrical $(2)/after_electrical.rpt --after-drc $(2)/drc.rpt --edits $(2)/edits.tcl \
  --pending signoff/pending --out $(2)/eco.rpt

$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_DIR)/checks.rpt
	$(call stamp,$(PORT_ROUTED) $(ROUTE_DIR)/$(PORT_DESIGN).spef $(ROUTE_DIR)/drc.rpt flow/port/eco_report.tcl \
	  flow/port/eco.tcl $(ECO_SCRIPTS) $(REPAIR_SCRIPTS) $(PORT_SDC) $(REPAIR_LIBS) $(RCX_RULES),$(LAYOUT_VARS) $(ECO_VARS))

$(PORT_ECO): $(ECO_DIR)/inputs.sha
	@env $(call stage_env,$(LAYOUT_VARS) $(ECO_VARS)) STAGE_INPUT=$(PORT_ROUTED) ROUTE_DIR=$(ROUTE_DIR) CLOCK_TREE_BUILT=1 \
	  STAGE_DIR=$(@D) $(RUN_STAGE) --stage eco_report --log $(@D)/eco_report.log --summary $(@D)/stage_report.txt -- \
	  $(PNR) flow/port/eco_report.tcl
	$(call eco_plan,$(@D),$(ROUTE_DIR))
	$(call layout_run,eco,$(ECO_VARS),STAGE_INPUT=$(PORT_ROUTED) ROUTE_DIR=$(ROUTE_DIR) ECO_EDITS=$(@D)/edits.tcl \
	  CLOCK_TREE_BUILT=1)

# Violations left after the ECO fail the stage unless signoff/pending lists
# them under fch_port_eco_setup, _hold, _slew, _cap or _drc.
$(ECO_DIR)/eco.rpt: $(PORT_ECO) flow/common/eco.py signoff/pending
	$(call eco_check,$(PORT_DESIGN),$(ECO_DIR),$(ROUTE_DIR))

$(ECO_DIR)/checks.rpt: $(PORT_ECO) flow/common/route_checks.py
	$(PYTHON) flow/common/route_checks.py --def $(ECO_DIR)/$(PORT_DESIGN).def --lef $(TECH_LEF) \
	  --drc $(ECO_DIR)/drc.rpt --layer M6 --box $(M6_BAND) --out $@

eco-port: $(ECO_DIR)/eco.rpt $(ECO_DIR)/checks.rpt

# Fault runs: the check must fail on a setup miss that no pending row lists;
# on the routed partition's misses before its ECO, taken as remaining, against
# a row smaller than them; and on the partition after its ECO against a row
# whose setup miss is gone.
ECO_FAULT_DIR = build/eco_fault
eco-check-fault: $(ECO_DIR)/eco.rpt
	@mkdir -p $(ECO_FAULT_DIR)/synthetic $(ECO_FAULT_DIR)/routed
	printf 'kind\tcorner\tslack_ps\tendpoint\tstart\nsetup\tslow\t-5.00\tq_reg/D\tp_reg/CLK\n' > $(ECO_FAULT_DIR)/synthetic/after.tsv
	cp $(ECO_FAULT_DIR)/synthetic/after.tsv $(ECO_FAULT_DIR)/synthetic/before.tsv
	cd $(ECO_FAULT_DIR)/synthetic && : > before_electrical.rpt && : > after_electrical.rpt && : > drc.rpt && : > edits.tcl && : > pending
	$(call check_fault,$(subst signoff/pending,$(ECO_FAULT_DIR)/synthetic/pending,$(call eco_check,fault,$(ECO_FAULT_DIR)/synthetic,$(ECO_FAULT_DIR)/synthetic)),eco_check,on a setup miss that no pending row lists,fault_eco_setup: .* misses and no row)
	cp $(ECO_DIR)/before.tsv $(ECO_DIR)/before_electrical.rpt $(ECO_FAULT_DIR)/routed/
	cp $(ECO_DIR)/before.tsv $(ECO_FAULT_DIR)/routed/after.tsv
	cp $(ECO_DIR)/before_electrical.rpt $(ECO_FAULT_DIR)/routed/after_electrical.rpt
	cp $(ROUTE_DIR)/drc.rpt $(ECO_FAULT_DIR)/routed/drc.rpt; : > $(ECO_FAULT_DIR)/routed/edits.tcl
	$(subst signoff/pending,$(ECO_FAULT_DIR)/synthetic/pending,$(call eco_check,$(PORT_DESIGN),$(ECO_FAULT_DIR)/routed,$(ROUTE_DIR))) \
	  > $(ECO_FAULT_DIR)/routed/measured.rpt || true
	$(PYTHON) scripts/checks/pending.py smaller --report $(ECO_FAULT_DIR)/routed/measured.rpt \
	  --key $(PORT_DESIGN)_eco_setup --out $(ECO_FAULT_DIR)/routed/pending
	$(call check_fault,$(subst signoff/pending,$(ECO_FAULT_DIR)/routed/pending,$(call eco_check,$(PORT_DESIGN),$(ECO_FAULT_DIR)/routed,$(ROUTE_DIR))),eco_check_smaller,on the routed misses against a smaller row,is worse than the row)
	printf '$(PORT_DESIGN)_eco_setup  [count=1 worst_ps=-1.0]  fault run: a row whose miss is gone\n' > $(ECO_FAULT_DIR)/gone
	$(call check_fault,$(subst signoff/pending,$(ECO_FAULT_DIR)/gone,$(subst --out $(ECO_DIR)/eco.rpt,--out $(ECO_FAULT_DIR)/eco_gone.rpt,$(call eco_check,$(PORT_DESIGN),$(ECO_DIR),$(ROUTE_DIR)))),eco_check_gone,on a row whose setup miss is gone,a miss that no longer exists)

# FILL, PARASITICS AND FINAL DATABASE
FINAL_VARS = $(REPAIR_VARS) RCX_RULES FILL_CELLS

$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_DIR)/eco.rpt $(ECO_DIR)/checks.rpt
	$(call stamp,$(PORT_ECO) flow/port/finish.tcl $(REPAIR_SCRIPTS) $(PORT_SDC) $(REPAIR_LIBS) $(RCX_RULES),$(LAYOUT_VARS) $(FINAL_VARS))

$(PORT_FINAL): $(FINAL_DIR)/inputs.sha
	$(call layout_run,finish,$(FINAL_VARS),STAGE_INPUT=$(PORT_ECO) CLOCK_TREE_BUILT=1)

$(FINAL_DIR)/checks.rpt: $(PORT_FINAL) flow/common/route_checks.py
	$(PYTHON) flow/common/route_checks.py --def $(FINAL_DIR)/$(PORT_DESIGN).def --lef $(TECH_LEF) \
	  --drc $(FINAL_DIR)/drc.rpt --layer M6 --box $(M6_BAND) --out $@

# GDS
# KLayout merges the cells' GDS into the final DEF. Its technology file gets
# the LEFs by absolute path, since relative ones count from the DEF's folder.
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

$(FINAL_DIR)/$(PORT_DESIGN).gds: $(FINAL_DIR)/checks.rpt $(KLAYOUT_TECH) $(CELL_GDS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $(KLAYOUT_TECH) \
	  > $(@D)/klayout.lyt
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(RUN_STAGE) --stage gds --log $(@D)/gds.log --summary $(@D)/stage_gds.txt -- \
	  klayout -zz -rd design_name=$(PORT_DESIGN) -rd in_def=$(@D)/$(PORT_DESIGN).def -rd in_files='$(CELL_GDS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

gds-port: $(FINAL_DIR)/$(PORT_DESIGN).gds

# ABSTRACT VIEWS
# One session a corner, because a session with several corners loaded gives
# the fast view the slow clock-to-output. The SDC drops its drivers here,
# which the timing model would otherwise count into every arc.
VIEW_VARS = VIEW_CORNERS SYNTH_SDC ABSTRACT_EDGE_DEPTH ABSTRACT_CLOSED_LAYERS

$(VIEWS_DIR)/inputs.sha: FORCE | $(PORT_FINAL)
	$(call stamp,$(PORT_FINAL) $(FINAL_DIR)/$(PORT_DESIGN).spef flow/port/views.tcl flow/port/summary.tcl $(LOAD_SCRIPTS) \
	  $(PORT_SDC) $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST),$(LAYOUT_VARS) $(VIEW_VARS))

$(VIEWS_DIR)/$(PORT_DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha
	@env $(call stage_env,$(LAYOUT_VARS)) LAYOUT_LIBS='$(CORNER_LIBS_$*)' VIEW_CORNER=$* \
	  STAGE_INPUT=$(PORT_FINAL) VIEW_SPEF=$(FINAL_DIR)/$(PORT_DESIGN).spef CLOCK_TREE_BUILT=1 ABSTRACT_VIEW=1 \
	  SYNTH_SDC=$(SYNTH_SDC) STAGE_DIR=$(@D) \
	  $(RUN_STAGE) --stage views_$* --log $(@D)/views_$*.log --summary $(@D)/stage_$*.txt -- $(PNR) flow/port/views.tcl

# The abstract's obstruction is the merged one, with the pin layer drawn as
# laid out within ABSTRACT_EDGE_DEPTH of the pin edges and the layers next to
# it closed over the pin rows. The script fails if an obstruction lies nearer
# to a pin's landing than the pin layer's spacing.
join_abstract = $(PYTHON) flow/port/abstract.py --merged $(1) --exact $(2) --tech-lef $(TECH_LEF) --layer $(PIN_LAYER) \
  --depth $(ABSTRACT_EDGE_DEPTH) --close $(ABSTRACT_CLOSED_LAYERS) --out $(3)

$(VIEWS_DIR)/$(PORT_DESIGN).lef: $(VIEWS_DIR)/$(PORT_DESIGN)_slow.lib flow/port/abstract.py
	$(call join_abstract,$(VIEWS_DIR)/$(PORT_DESIGN)_merged.lef,$(VIEWS_DIR)/$(PORT_DESIGN)_exact.lef,$@)

# Fault run: the merged abstract alone must fail the landing check.
abstract-fault: $(VIEWS_DIR)/$(PORT_DESIGN).lef
	$(call check_fault,$(call join_abstract,$(VIEWS_DIR)/$(PORT_DESIGN)_merged.lef,$(VIEWS_DIR)/$(PORT_DESIGN)_merged.lef,$(CHECK_FAULT_DIR)/abstract.lef),abstract,with the merged obstruction over the pin rows,of the landing of pin)

views-port: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(PORT_DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(PORT_DESIGN).lef

final-port: gds-port views-port

# IR DROP AT A POWER SCALE
# The requirement holds each rail to 3% at 1.25 times full-load power, the two
# levels' drops added. Each instance takes its power at the workload from the
# power table of a sign-off run (PORT_IR_RUN, TOP_IR_RUN), times IR_SCALE, and
# the SRAMs their estimate. The partition's rails are fed over every node of
# M6, where its supply pins are.
IR_SCALE        = 1.25
IR_SUPPLY_VOLTS = 0.70
PORT_IR_RUN    ?= build/signoff/$(PORT_DESIGN)
PORT_IR_DIR     = $(PORT_BUILD)/ir_scaled
run_figure      = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                    $(1)/report.json $(2))

$(PORT_IR_DIR)/VDD.voltage.csv: $(PORT_FINAL) $(PORT_IR_RUN)/power/instances.tsv flow/common/ir_scaled.tcl
	@mkdir -p $(@D)
	@env $(call stage_env,THREADS IR_SCALE IR_SUPPLY_VOLTS) LAYOUT_LIBS='$(LIBS_TYPICAL)' STAGE_INPUT=$(PORT_FINAL) \
	  IR_POWER_TABLE=$(PORT_IR_RUN)/power/instances.tsv IR_BLOCK_POWER='$(SRAM_MASTER) $(POWER_SRAM_MW)e-3' \
	  IR_SOURCES= STAGE_DIR=$(@D) \
	  $(RUN_STAGE) --stage ir_scaled --log $(@D)/ir_scaled.log --summary $(@D)/stage.txt -- $(PNR) flow/common/ir_scaled.tcl

ir-port: $(PORT_IR_DIR)/VDD.voltage.csv

# Both levels: each rail's worst drops added and held to the requirement.
IR_SUM_LIMIT_PCT = 3.0
ir_sum = python3 flow/common/ir_sum.py --level partition=$(1) --level top=$(2) --supply $(IR_SUPPLY_VOLTS) \
  --scale $(IR_SCALE) --limit $(IR_SUM_LIMIT_PCT) --out $(3)

ir-scaled: $(PORT_IR_DIR)/VDD.voltage.csv $(TOP_IR_SCALED_DIR)/VDD.voltage.csv
	$(call ir_sum,$(PORT_IR_DIR),$(TOP_IR_SCALED_DIR),$(TOP_IR_SCALED_DIR)/sum.rpt)

# Fault run: the top's results with one pin of each rail 40 mV off its supply.
TOP_IR_FAULT_DIR = $(TOP_IR_SCALED_DIR)/fault
ir-scaled-fault: $(PORT_IR_DIR)/VDD.voltage.csv $(TOP_IR_SCALED_DIR)/VDD.voltage.csv
	@mkdir -p $(TOP_IR_FAULT_DIR)
	@for rail in VDD VSS; do \
	  awk -F, -v OFS=, -v volts=$$([ $$rail = VDD ] && echo 0.66 || echo 0.04) 'NR == 2 {$$6 = volts} {print}' \
	    $(TOP_IR_SCALED_DIR)/$$rail.voltage.csv > $(TOP_IR_FAULT_DIR)/$$rail.voltage.csv; \
	done
	$(call check_fault,$(call ir_sum,$(PORT_IR_DIR),$(TOP_IR_FAULT_DIR),$(TOP_IR_FAULT_DIR)/sum.rpt),ir_sum,with a pin 40 mV off,FAIL  VDD)

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, with ideal clocks.
early-port: $(PORT_PLACED)
	signoff run signoff/$(PORT_DESIGN).toml --early $(PLACE_DIR)/$(PORT_DESIGN).def

# CONTINUOUS INTEGRATION
ci-port:
	$(MAKE) final-port
	@$(MAKE) --no-print-directory stages-port

stages-port:
	@printf '%-14s %8s %10s %6s\n' stage seconds peak_MiB exit
	@for file in $(SYNTH_DIR)/stage.txt $(FLOORPLAN_DIR)/stage.txt $(GPLACE_DIR)/stage.txt \
	  $(PLACE_DIR)/stage.txt $(CTS_DIR)/stage.txt $(GROUTE_DIR)/stage.txt $(ROUTE_DIR)/stage.txt \
	  $(ECO_DIR)/stage_report.txt $(ECO_DIR)/stage.txt $(FINAL_DIR)/stage.txt $(FINAL_DIR)/stage_gds.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stage_$(corner).txt); do \
	  if [ -f $$file ]; then \
	    awk '{value[$$1] = $$2} END {printf "%-14s %8s %10s %6s\n", value["stage"], value["seconds"], value["peak_mib"], value["status"]}' $$file; \
	  fi; \
	done

ci:
	bash scripts/ci.sh

# Both levels from their sources to GDS, each level's sign-off and the
# project's own checks. SIGNOFF_RECORD=--record adds the figures to
# runs/signoff.csv.
signoff:
	bash scripts/signoff.sh

# LAYOUT PICTURES
# Written from the routed partition and the routed top, and committed under
# doc/images; run after ci-port and ci-top-route final-top.
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(PORT_BUILD)/final/$(PORT_DESIGN).def \
	  PICTURE_PNG=doc/images/fch_port_final.png PICTURE_WIDTH=300 openroad -no_init -exit flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(PARTITION_LEF)' PICTURE_DEF=$(TOP_FINAL_DIR)/$(TOP_DESIGN).def \
	  PICTURE_PNG=doc/images/fch_top_final.png PICTURE_WIDTH=600 openroad -no_init -exit flow/common/picture.tcl

# PROTOCOL MODELS
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so the protocol models were not run" >&2; exit 1
else
model: $(MODEL_TARGETS)
endif

clean-port:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GPLACE_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(GROUTE_DIR) \
	  $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:
include tools/equivalence.mk
include power/power.mk
include scripts/checks/checks.mk
include tb/netlist.mk
include tb/bench.mk
include flow/handoff.mk
