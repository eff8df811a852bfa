.PHONY: handoff handoff-fault

HANDOFF_DIR      = build/handoff
HANDOFF_CORNERS  = slow typical fast
HANDOFF_SCRIPT   = scripts/handoff.py

# MODE CONSTRAINTS
# Each mode's SDC files as the level's sign-off configuration lists them, read
# on the final database with its parasitics and written back by the timing
# engine. The result sources nothing and names its reference register, so it
# needs neither the project's files nor the sign-off helper.
comma           := ,
MODE_SCRIPT      = flow/common/mode_sdc.tcl
SDC_HELPER       = /opt/signoff/sdc.tcl
PORT_MODE_DIR    = $(PORT_BUILD)/modes
TOP_MODE_DIR     = $(TOP_BUILD)/modes
PORT_MODES      := $(shell $(PYTHON) $(HANDOFF_SCRIPT) modes signoff/$(PORT_DESIGN).toml)
TOP_MODES       := $(shell $(PYTHON) $(HANDOFF_SCRIPT) modes signoff/$(TOP_DESIGN).toml)
mode_names       = $(foreach mode,$(1),$(firstword $(subst :, ,$(mode))))
mode_files       = $(subst $(comma), ,$(patsubst $(2):%,%,$(filter $(2):%,$(1))))
mode_env         = MODE_CORNERS='$(HANDOFF_CORNERS)' MODE_SDC='$(call mode_files,$(1),$*)' MODE_SDC_OUT=$@ \
                   $(foreach corner,$(HANDOFF_CORNERS),CORNER_LIBS_$(corner)='$($(2)_$(corner))') THREADS=$(THREADS)

$(PORT_MODE_DIR)/inputs.sha: FORCE | $(FINAL_DIR)/checks.rpt
	$(call stamp,$(PORT_FINAL) $(FINAL_DIR)/$(PORT_DESIGN).spef $(MODE_SCRIPT) $(PORT_SDC) $(SDC_HELPER) \
	  signoff/$(PORT_DESIGN).toml $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_LIBS_$(corner))),PNR_VERSION HANDOFF_CORNERS PORT_MODES)

$(PORT_MODE_DIR)/$(PORT_DESIGN)_%.sdc: $(PORT_MODE_DIR)/inputs.sha
	@env $(call mode_env,$(PORT_MODES),CORNER_LIBS) STAGE_INPUT=$(PORT_FINAL) VIEW_SPEF=$(FINAL_DIR)/$(PORT_DESIGN).spef \
	  $(RUN_STAGE) --stage sdc_$* --log $(@D)/sdc_$*.log --summary $(@D)/stage_$*.txt -- $(PNR) $(MODE_SCRIPT)

$(TOP_MODE_DIR)/inputs.sha: FORCE | $(TOP_FINAL_DIR)/checks.rpt
	$(call stamp,$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb $(TOP_FINAL_DIR)/$(TOP_DESIGN).spef $(MODE_SCRIPT) $(TOP_SDC_FILES) \
	  $(SDC_HELPER) signoff/$(TOP_DESIGN).toml $(foreach corner,$(HANDOFF_CORNERS),$(TOP_CORNER_LIBS_$(corner))),PNR_VERSION HANDOFF_CORNERS TOP_MODES)

$(TOP_MODE_DIR)/$(TOP_DESIGN)_%.sdc: $(TOP_MODE_DIR)/inputs.sha
	@env $(call mode_env,$(TOP_MODES),TOP_CORNER_LIBS) STAGE_INPUT=$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb \
	  VIEW_SPEF=$(TOP_FINAL_DIR)/$(TOP_DESIGN).spef \
	  $(TOP_RUN) $(RUN_STAGE) --stage top_sdc_$* --log $(@D)/sdc_$*.log --summary $(@D)/stage_$*.txt -- $(PNR) $(MODE_SCRIPT)

# HAND-OFF SET
# Each file is given as level|kind|corner or mode|source|make target|scripts|
# the stamps and files it must not be older than, lists joined by commas. The script checks the
# whole set before it copies anything.
handoff_file = --file='$(1)|$(2)|$(3)|$(4)|$(5)|$(6)|$(7)'

PORT_FINAL_STAMP = $(FINAL_DIR)/inputs.sha
PORT_HANDOFF = \
  $(call handoff_file,$(PORT_DESIGN),database,,$(PORT_FINAL),final-port,flow/port/finish.tcl,$(PORT_FINAL_STAMP)) \
  $(call handoff_file,$(PORT_DESIGN),def,,$(FINAL_DIR)/$(PORT_DESIGN).def,final-port,flow/port/finish.tcl,$(PORT_FINAL_STAMP)) \
  $(call handoff_file,$(PORT_DESIGN),netlist,,$(FINAL_DIR)/$(PORT_DESIGN).v,final-port,flow/port/finish.tcl,$(PORT_FINAL_STAMP)) \
  $(call handoff_file,$(PORT_DESIGN),spef,,$(FINAL_DIR)/$(PORT_DESIGN).spef,final-port,flow/port/finish.tcl,$(PORT_FINAL_STAMP)) \
  $(call handoff_file,$(PORT_DESIGN),gds,,$(FINAL_DIR)/$(PORT_DESIGN).gds,gds-port,$(FLOW_HOME)/util/def2stream.py,$(PORT_FINAL_STAMP)$(comma)$(FINAL_DIR)/$(PORT_DESIGN).def) \
  $(call handoff_file,$(PORT_DESIGN),lef,,$(VIEWS_DIR)/$(PORT_DESIGN).lef,views-port,flow/port/views.tcl$(comma)flow/port/abstract.py,$(VIEWS_DIR)/inputs.sha$(comma)flow/port/abstract.py) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(PORT_DESIGN),lib,$(corner),$(VIEWS_DIR)/$(PORT_DESIGN)_$(corner).lib,views-port,flow/port/views.tcl,$(VIEWS_DIR)/inputs.sha)) \
  $(foreach mode,$(call mode_names,$(PORT_MODES)),$(call handoff_file,$(PORT_DESIGN),sdc,$(mode),$(PORT_MODE_DIR)/$(PORT_DESIGN)_$(mode).sdc,handoff,$(MODE_SCRIPT),$(PORT_MODE_DIR)/inputs.sha))

TOP_FINAL_STAMP = $(TOP_FINAL_DIR)/inputs.sha
TOP_HANDOFF = \
  $(call handoff_file,$(TOP_DESIGN),database,,$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb,final-top,flow/top/finish.tcl,$(TOP_FINAL_STAMP)) \
  $(call handoff_file,$(TOP_DESIGN),def,,$(TOP_FINAL_DIR)/$(TOP_DESIGN).def,final-top,flow/top/finish.tcl,$(TOP_FINAL_STAMP)) \
  $(call handoff_file,$(TOP_DESIGN),netlist,,$(TOP_FINAL_DIR)/$(TOP_DESIGN).v,final-top,flow/top/finish.tcl,$(TOP_FINAL_STAMP)) \
  $(call handoff_file,$(TOP_DESIGN),spef,,$(TOP_FINAL_DIR)/$(TOP_DESIGN).spef,final-top,flow/top/finish.tcl,$(TOP_FINAL_STAMP)) \
  $(call handoff_file,$(TOP_DESIGN),gds,,$(TOP_FINAL_DIR)/$(TOP_DESIGN).gds,gds-top,$(FLOW_HOME)/util/def2stream.py,$(TOP_FINAL_STAMP)$(comma)$(TOP_FINAL_DIR)/$(TOP_DESIGN).def$(comma)$(FINAL_DIR)/$(PORT_DESIGN).gds) \
  $(call handoff_file,$(TOP_DESIGN),lef,,$(TOP_VIEWS_DIR)/$(TOP_DESIGN).lef,views-top,flow/top/views.tcl,$(TOP_VIEWS_DIR)/inputs.sha) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(TOP_DESIGN),lib,$(corner),$(TOP_VIEWS_DIR)/$(TOP_DESIGN)_$(corner).lib,views-top,flow/top/views.tcl,$(TOP_VIEWS_DIR)/inputs.sha)) \
  $(foreach mode,$(call mode_names,$(TOP_MODES)),$(call handoff_file,$(TOP_DESIGN),sdc,$(mode),$(TOP_MODE_DIR)/$(TOP_DESIGN)_$(mode).sdc,handoff,$(MODE_SCRIPT),$(TOP_MODE_DIR)/inputs.sha))

HANDOFF_INPUTS = $(FINAL_DIR)/checks.rpt $(FINAL_DIR)/$(PORT_DESIGN).gds $(VIEWS_DIR)/$(PORT_DESIGN).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(PORT_DESIGN)_$(corner).lib) \
                 $(foreach mode,$(call mode_names,$(PORT_MODES)),$(PORT_MODE_DIR)/$(PORT_DESIGN)_$(mode).sdc) \
                 $(TOP_FINAL_DIR)/checks.rpt $(TOP_FINAL_DIR)/$(TOP_DESIGN).gds $(TOP_VIEWS_DIR)/$(TOP_DESIGN).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/$(TOP_DESIGN)_$(corner).lib) \
                 $(foreach mode,$(call mode_names,$(TOP_MODES)),$(TOP_MODE_DIR)/$(TOP_DESIGN)_$(mode).sdc)

handoff_collect = $(PYTHON) $(HANDOFF_SCRIPT) collect --out $(1) --corners $(HANDOFF_CORNERS) \
  --config $(PORT_DESIGN)=signoff/$(PORT_DESIGN).toml --config $(TOP_DESIGN)=signoff/$(TOP_DESIGN).toml \
  --final-input $(PORT_DESIGN)=$(PORT_FINAL_STAMP),$(PORT_ECO) \
  --final-input $(TOP_DESIGN)=$(TOP_FINAL_STAMP),$(TOP_ECO_DIR)/$(TOP_DESIGN).odb \
  $(2)

handoff: $(HANDOFF_INPUTS)
	$(call handoff_collect,$(HANDOFF_DIR),$(PORT_HANDOFF) $(TOP_HANDOFF))

# FAULT RUNS
# The collection must stop on the partition's fast Liberty missing, on a
# level without a fast corner at all, and on the top's views against a stamp
# that lists a final database other than the one on disk.
HANDOFF_FAULT_DIR = build/handoff_fault
HANDOFF_FAULT_LIB = $(VIEWS_DIR)/$(PORT_DESIGN)_fast.lib
handoff_without_fast = $(filter-out --file='$(PORT_DESIGN)|lib|fast|%,$(PORT_HANDOFF))
ZERO_HASH := $(shell printf '%064d' 0)

handoff-fault: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	$(call check_fault,$(call handoff_collect,$(HANDOFF_FAULT_DIR),$(subst $(HANDOFF_FAULT_LIB),$(HANDOFF_FAULT_DIR)/$(PORT_DESIGN)_fast.lib,$(PORT_HANDOFF)) $(TOP_HANDOFF)),handoff_missing,with the partition's fast Liberty missing,_fast.lib is missing)
	$(call check_fault,$(call handoff_collect,$(HANDOFF_FAULT_DIR),$(handoff_without_fast) $(TOP_HANDOFF)),handoff_corner,with no fast Liberty for the partition,no Liberty for corner fast)
	sed -E '/\/final\/$(TOP_DESIGN).odb$$/s/^[0-9a-f]{64}/$(ZERO_HASH)/' $(TOP_VIEWS_DIR)/inputs.sha > $(HANDOFF_FAULT_DIR)/inputs.sha
	touch -r $(TOP_VIEWS_DIR)/inputs.sha $(HANDOFF_FAULT_DIR)/inputs.sha
	$(call check_fault,$(call handoff_collect,$(HANDOFF_FAULT_DIR),$(PORT_HANDOFF) $(subst $(TOP_VIEWS_DIR)/inputs.sha,$(HANDOFF_FAULT_DIR)/inputs.sha,$(TOP_HANDOFF))),handoff_stale,with a stamp that lists another final database,has changed since $(HANDOFF_FAULT_DIR)/inputs.sha)
