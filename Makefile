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

.PHONY: all ci pictures ci-port synth-port floorplan-port place-port views-port early-port stages-port clean-port model FORCE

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
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# Settings are handed to the stage scripts in the environment.
stage_env = $(foreach v,$(1),$(v)='$($(v))')

SYNTH_DIR     = $(PORT_BUILD)/synth
FLOORPLAN_DIR = $(PORT_BUILD)/floorplan
GPLACE_DIR    = $(PORT_BUILD)/gplace
SCAN_DIR      = $(PORT_BUILD)/scan
PLACE_DIR     = $(PORT_BUILD)/place
VIEWS_DIR     = $(PORT_BUILD)/views

PORT_NETLIST  = $(SYNTH_DIR)/$(PORT_DESIGN).v
PORT_PLACED   = $(PLACE_DIR)/$(PORT_DESIGN).odb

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
              SITE LAYOUT_LIBS LAYOUT_DONT_USE CLOCK_GATE_CELL M6_BAND
LOAD_SCRIPTS = flow/port/load.tcl flow/port/routing.tcl
layout_run = @env $(call stage_env,$(LAYOUT_VARS) $(2)) $(3) STAGE_DIR=$(@D) \
  $(RUN_STAGE) --stage $(1) --log $(@D)/$(1).log --summary $(@D)/stage.txt -- $(PNR) flow/port/$(1).tcl

# FLOORPLAN
FLOORPLAN_VARS = DIE_WIDTH DIE_HEIGHT SRAM_ORIENT SRAM_WEST_X SRAM_CHANNEL SRAM_HALO TAP_CELL \
                 TAP_DISTANCE RAIL_WIDTH M5_STRAP M6_STRAP PIN_LAYER PIN_MARGIN NORTH_PINS PIN_BESIDE \
                 SCAN_FLOPS SYNTH_SDC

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
GPLACE_VARS = PLACE_DENSITY SYNTH_SDC SYNC_FIRST_STAGES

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
PLACE_VARS = SYNTH_SDC SCAN_OUT_BUFFER

$(PLACE_DIR)/inputs.sha: FORCE | $(SCAN_DIR)/chains.tsv
	$(call stamp,$(GPLACE_DIR)/$(PORT_DESIGN).odb $(SCAN_DIR)/chains.tsv flow/port/place.tcl flow/common/scan_stitch.tcl \
	  flow/common/timing_report.tcl $(LOAD_SCRIPTS) $(PORT_SDC),$(LAYOUT_VARS) $(PLACE_VARS))

$(PORT_PLACED): $(PLACE_DIR)/inputs.sha
	$(call layout_run,place,$(PLACE_VARS),STAGE_INPUT=$(GPLACE_DIR)/$(PORT_DESIGN).odb SCAN_CHAINS_TSV=$(SCAN_DIR)/chains.tsv)

place-port: $(PORT_PLACED)

# ABSTRACT VIEWS
# One session a corner, because a session with several corners loaded gives
# the fast view the slow clock-to-output.
VIEW_VARS = VIEW_CORNERS SYNTH_SDC

$(VIEWS_DIR)/inputs.sha: FORCE | $(PORT_PLACED)
	$(call stamp,$(PORT_PLACED) flow/port/views.tcl $(LOAD_SCRIPTS) $(PORT_SDC) $(LIBS_SLOW) $(LIBS_TYPICAL) \
	  $(LIBS_FAST),$(LAYOUT_VARS) $(VIEW_VARS))

VIEW_LIBS_slow = $(LIBS_SLOW)
VIEW_LIBS_typical = $(LIBS_TYPICAL)
VIEW_LIBS_fast = $(LIBS_FAST)

$(VIEWS_DIR)/$(PORT_DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha
	@env $(call stage_env,$(LAYOUT_VARS)) LAYOUT_LIBS='$(VIEW_LIBS_$*)' \
	  VIEW_CORNER=$* STAGE_INPUT=$(PORT_PLACED) ABSTRACT_VIEW=1 SYNTH_SDC=$(SYNTH_SDC) STAGE_DIR=$(@D) \
	  $(RUN_STAGE) --stage views_$* --log $(@D)/views_$*.log --summary $(@D)/stage_$*.txt -- $(PNR) flow/port/views.tcl

$(VIEWS_DIR)/$(PORT_DESIGN).lef: $(VIEWS_DIR)/$(PORT_DESIGN)_slow.lib

views-port: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(PORT_DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(PORT_DESIGN).lef

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, with ideal clocks.
early-port: $(PORT_PLACED)
	signoff run signoff/$(PORT_DESIGN).toml --early $(PLACE_DIR)/$(PORT_DESIGN).def

# CONTINUOUS INTEGRATION
ci-port:
	$(MAKE) views-port
	@$(MAKE) --no-print-directory stages-port

stages-port:
	@printf '%-14s %8s %10s %6s\n' stage seconds peak_MiB exit
	@for file in $(SYNTH_DIR)/stage.txt $(FLOORPLAN_DIR)/stage.txt $(GPLACE_DIR)/stage.txt \
	  $(PLACE_DIR)/stage.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stage_$(corner).txt); do \
	  if [ -f $$file ]; then \
	    awk '{value[$$1] = $$2} END {printf "%-14s %8s %10s %6s\n", value["stage"], value["seconds"], value["peak_mib"], value["status"]}' $$file; \
	  fi; \
	done

ci:
	bash scripts/ci.sh

# LAYOUT PICTURES
# Written from the placed DEFs and committed under doc/images.
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
pictures: $(PORT_PLACED) $(TOP_PLACE_DIR)/$(TOP_DESIGN).def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(PLACE_DIR)/$(PORT_DESIGN).def \
	  PICTURE_PNG=doc/images/fch_port_place.png PICTURE_WIDTH=300 openroad -no_init -exit flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(PARTITION_LEF)' PICTURE_DEF=$(TOP_PLACE_DIR)/$(TOP_DESIGN).def \
	  PICTURE_PNG=doc/images/fch_top_place.png PICTURE_WIDTH=600 openroad -no_init -exit flow/common/picture.tcl

# PROTOCOL MODELS
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so the protocol models were not run" >&2; exit 1
else
model: $(MODEL_TARGETS)
endif

clean-port:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GPLACE_DIR) $(SCAN_DIR) $(PLACE_DIR) $(VIEWS_DIR)

FORCE:
