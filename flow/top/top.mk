# DESIGN
TOP_DESIGN        = fch_top
TOP_JSON          = designs/fch_top.json
TOP_BUILD         = build/fch_top
TOP_SDC           = constraints/fch_top/func.sdc
TOP_SDC_FILES     = $(wildcard constraints/fch_top/*.sdc)

# Each run of the top takes four threads on cores of its own, so that its
# run times hold beside the partition's runs.
TOP_CPUS          = 8-11
TOP_RUN           = taskset -c $(TOP_CPUS)

# The partition is a black box: its RTL stays out of the top's synthesis,
# and its abstract and timing views stand in for it.
top_json_list     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
ifndef TOP_RTL
TOP_RTL          := $(filter-out rtl/port/%,$(if $(wildcard $(TOP_JSON)),$(call top_json_list,$(TOP_JSON),files)))
endif
ifndef TOP_INC
TOP_INC          := $(if $(wildcard $(TOP_JSON)),$(call top_json_list,$(TOP_JSON),inc))
endif
PARTITION_VIEWS   = build/fch_port/views
PARTITION_LEF     = $(PARTITION_VIEWS)/fch_port.lef
PARTITION_LIB_SLOW    = $(PARTITION_VIEWS)/fch_port_slow.lib
PARTITION_LIB_TYPICAL = $(PARTITION_VIEWS)/fch_port_typical.lib

# SYNTHESIS
# Macros' Liberty last, since the first library sets the units.
TOP_SYNTH_LIBS    = $(LIBS_SLOW) $(PARTITION_LIB_SLOW)
TOP_SYNTH_LEFS    = $(CELL_LEFS) $(PARTITION_LEF)
TOP_SYNTH_VARS    = SYNTH_VERSION THREADS TECH_LEF DONT_USE CLOCK_GATE_CELL SYNTH_EFFORT \
                    TOP_SYNTH_LIBS TOP_SYNTH_LEFS TOP_RTL TOP_INC TOP_SDC

# FLOORPLAN
# The die follows from the partition outline in the abstract: a west column
# for the host-facing logic, the spine region between the rows, 8 um channels
# between partitions and 6 um to the die edge. The west column is 41.04 um, a
# width on both the 0.432 um grid and the router's 0.57 um gcells, so that no
# gcell straddles the west edge of partitions 0 and 4. Straddling gcells kept
# only the tracks free on both sides and overflowed at the band entrances.
# The spine grew from the first cut's 60 um, at which the global route
# overflowed by about 1,000 tracks where the buses enter it. At 90 um, once
# the top kept off the partitions' own layers and the M4 tracks were freed
# (below), the rest was at its entrance corners next to partitions 0 and 4,
# and 120 um leaves none.
TOP_WEST_COLUMN   = 41.04
TOP_SPINE         = 120
TOP_CHANNEL       = 8
TOP_EDGE          = 6
TOP_CORE_MARGIN   = 0.8
TOP_ROW_HALO      = 1.0

# The partition routes M1 to M5 over all its area and M6 outside the band next
# to the spine, so the top keeps its wires off those layers. The keep-out
# stops short of the pin edges by the inset, to leave the pins their access.
TOP_KEEPOUT_LAYERS = M2 M3 M4 M5
TOP_KEEPOUT_INSET = 0.2

# POWER GRID
# Width, spacing, pitch and offset of each strap pair. M3 and M6 feed the rows,
# M7 lands on the partitions' M6 supply pins. The rows reach M6 through M3
# straps, which meet M6 only where they cross it. Rows fed by M5 straps had a
# via stack from every rail up to each strap, which took M4 tracks at every
# rail, so every 5.4 um a column of gcells across the spine's buses was short
# of M4.
# The VSS strap of each M3 pair stands 0.594 um from the VDD one, more than a
# gcell, so that the stacks where the pair meets an M6 pair stand in two
# gcells. Side by side in one gcell they left a single M4 track between them,
# which the router's adjustment rounds to none. Clock nets (M4 to M6) along
# an M6 strap still count one track over at many stacks.
TOP_M3_STRAPS     = 0.09 0.594 5.4 1.98
TOP_M6_STRAPS     = 0.288 0.096 5.4 0.513
TOP_M7_STRAPS     = 0.544 4.856 10.8 2.0

# Bumps at a 50 um pitch, VDD and VSS alternating, each with a 16 um pad.
# Every rail has an M8 and an M9 strap each 10 um, so that each pad covers
# straps of its own rail. The trial IR run set the width: at full load 1.0 um
# dropped 2.5%, 1.6 um 2.0% and 2.0 um 1.8%, and 1.6 um at a 25 um pitch 4.8%.
TOP_BUMP_PITCH    = 50
TOP_BUMP_PAD      = 16
TOP_MESH_PITCH    = 10
TOP_MESH_WIDTH    = 2.0
TOP_FEED_STEP     = 2
TOP_PAD_STRAPS    = 2

# PLACEMENT
TOP_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# During global placement the west stage of every request lane is held in the
# middle third of the west column, and the rest of each partition's spine in
# a band next to that partition. At 8 um deep that band packed each
# partition's 437 spine flops into a strip, which overflowed where the buses
# of partitions 0 and 4 turn into it.
TOP_STAGE_DEPTH   = 16
TOP_PLACE_DENSITY = 0.60
TOP_PLACE_SEED    = 1
TOP_SCAN_CHAINS   = 18
TOP_FIRST_CHAIN   = 96
TOP_SYNC_FIRST_STAGES = *first_stage*

# The placer spreads cells wherever its routes would fill more than this share
# of the tracks. The router stops once no gcell is short of real tracks, and
# leaves as overflow whatever demand lies between the adjusted and the real
# capacity, so placement aims at half. At the default of 1.0 the merge logic
# at the spine entrance kept a few tens of tracks of overflow.
TOP_ROUTABILITY_TARGET = 0.5

# ROUTING LAYERS
# The clock is held to M4 to M6 and estimated on M5, as in the partition.
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS  = M4-M6
TOP_GRT_ADJUSTMENT = 0.25

# IR TRIAL
# Full load at the typical corner: each partition at its estimate plus its
# two SRAMs, the top's own cells with every input toggling in half the
# cycles, as random headers at two grants a cycle do.
TOP_SUPPLY_VOLTS  = 0.70
TOP_PARTITION_MW  = 25
TOP_SRAM_MW       = 3
TOP_INPUT_ACTIVITY = 0.5

# CLOCK TREE AND REPAIR
# Every stage from here on repairs the slow corner for setup and the fast one
# for hold, in one session, with the partition's view of each corner.
TOP_CORNER_LIBS_slow    = $(LIBS_SLOW) $(PARTITION_VIEWS)/fch_port_slow.lib
TOP_CORNER_LIBS_typical = $(LIBS_TYPICAL) $(PARTITION_VIEWS)/fch_port_typical.lib
TOP_CORNER_LIBS_fast    = $(LIBS_FAST) $(PARTITION_VIEWS)/fch_port_fast.lib
TOP_REPAIR_CORNERS = slow fast

# The tree keeps the skew bound of the partition, because the registers on
# port paths must stay within 30 ps of the mean arrival. Where blocks cover
# much of the core the tree builder puts a double-spacing rule on every level
# of the tree, and each trunk along an M6 strap row then took the row's last
# M4 track, so only the root keeps the rule.
TOP_CTS_ARGS      = $(CTS_ARGS) -apply_ndr root_only

# Hold keeps 5 ps beyond the 8 ps of uncertainty for the step from estimated
# to extracted wires.
TOP_SETUP_MARGIN  = 0
TOP_HOLD_MARGIN   = 5

# An input buffer put back after the last repair sits beside its pin, with
# the west-column or device-edge logic close by.
TOP_INPUT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# STAGES
TOP_SYNTH_DIR     = $(TOP_BUILD)/synth
TOP_FLOORPLAN_DIR = $(TOP_BUILD)/floorplan
TOP_GPLACE_DIR    = $(TOP_BUILD)/gplace
TOP_SCAN_DIR      = $(TOP_BUILD)/scan
TOP_PLACE_DIR     = $(TOP_BUILD)/place
TOP_CTS_DIR       = $(TOP_BUILD)/cts
TOP_GROUTE_DIR    = $(TOP_BUILD)/groute
TOP_ROUTE_DIR     = $(TOP_BUILD)/route
TOP_ECO_DIR       = $(TOP_BUILD)/eco
TOP_FINAL_DIR     = $(TOP_BUILD)/final
TOP_VIEWS_DIR     = $(TOP_BUILD)/views
TOP_IR_DIR        = $(TOP_BUILD)/ir
TOP_NETLIST       = $(TOP_SYNTH_DIR)/$(TOP_DESIGN).v

TOP_LAYOUT_LIBS   = $(TOP_CORNER_LIBS_slow)
TOP_TYPICAL_LIBS  = $(TOP_CORNER_LIBS_typical)
# The tool's own settings for the top, where the tools' folder has them.
TOP_PNR_HOOK      = $(wildcard tools/top_hook.tcl)
TOP_LOAD_SCRIPTS  = flow/top/load.tcl flow/top/routing.tcl flow/common/hold_repair.tcl $(TOP_PNR_HOOK)
TOP_REPORT_SCRIPTS = $(TOP_LOAD_SCRIPTS) flow/top/summary.tcl flow/common/timing_report.tcl
TOP_LAYOUT_VARS   = PNR_VERSION THREADS TECH_LEF CELL_LEFS TRACKS_TCL SETRC_TCL SITE LAYOUT_DONT_USE HOLD_DELAY_CELLS \
                    TOP_LAYOUT_LIBS PARTITION_LEF TOP_SDC TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_GRT_ADJUSTMENT
top_layout_env    = $(call stage_env,THREADS TECH_LEF CELL_LEFS TRACKS_TCL SETRC_TCL SITE LAYOUT_DONT_USE HOLD_DELAY_CELLS PARTITION_LEF \
                    TOP_SDC TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_GRT_ADJUSTMENT TOP_PNR_HOOK) LAYOUT_LIBS='$(TOP_LAYOUT_LIBS)' \
                    STAGE_DIR=$(@D)
top_layout_run    = @env $(top_layout_env) $(call stage_env,$(2)) $(3) \
                    $(TOP_RUN) $(RUN_STAGE) --stage top_$(1) --log $(@D)/$(1).log --summary $(@D)/stage.txt -- \
                    $(PNR) flow/top/$(1).tcl

.PHONY: route-checks-fault synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top gds-top views-top ir-top \
        ci-top ci-top-route stages-top clean-top sources-top check-sources-top sources-top-fault

# SYNTHESIS
$(TOP_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_FILES) $(TOP_SYNTH_LIBS) $(TECH_LEF) $(TOP_SYNTH_LEFS),$(TOP_SYNTH_VARS))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha
	rm -rf $(TOP_SYNTH_DIR)/stages
	@env $(call stage_env,SYNTH_VERSION THREADS TECH_LEF DONT_USE CLOCK_GATE_CELL SYNTH_EFFORT) \
	  SYNTH_LIBS='$(TOP_SYNTH_LIBS)' SYNTH_LEFS='$(TOP_SYNTH_LEFS)' RTL_FILES='$(TOP_RTL)' RTL_INCLUDES='$(TOP_INC)' \
	  SYNTH_SDC=$(TOP_SDC) DESIGN=$(TOP_DESIGN) SYNTH_OUT=$(TOP_SYNTH_DIR) \
	  $(TOP_RUN) $(RUN_STAGE) --stage top_synth --log $(TOP_SYNTH_DIR)/synth.log --summary $(TOP_SYNTH_DIR)/stage.txt -- $(SYNTH)

synth-top: $(TOP_NETLIST)

# FLOORPLAN AND POWER GRID
TOP_FLOORPLAN_VARS = TOP_WEST_COLUMN TOP_SPINE TOP_CHANNEL TOP_EDGE TOP_CORE_MARGIN TOP_ROW_HALO TOP_STAGE_DEPTH TAP_CELL TAP_DISTANCE \
                     TOP_KEEPOUT_LAYERS TOP_KEEPOUT_INSET TOP_M3_STRAPS TOP_M6_STRAPS TOP_M7_STRAPS TOP_BUMP_PITCH TOP_BUMP_PAD TOP_MESH_PITCH TOP_MESH_WIDTH \
                     TOP_SUPPLY_VOLTS SCAN_FLOPS RAIL_WIDTH

$(TOP_FLOORPLAN_DIR)/inputs.sha: FORCE | $(TOP_NETLIST)
	$(call stamp,$(TOP_NETLIST) flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/routing.tcl flow/common/scan_swap.tcl \
	  flow/top/floorplan.py flow/top/bumps.py $(TOP_SDC_FILES) \
	  $(TOP_LAYOUT_LIBS) $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF),$(TOP_LAYOUT_VARS) $(TOP_FLOORPLAN_VARS))

$(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb: $(TOP_FLOORPLAN_DIR)/inputs.sha
	python3 flow/top/floorplan.py --lef $(PARTITION_LEF) --netlist $(TOP_NETLIST) --top $(TOP_DESIGN) \
	  --west-column $(TOP_WEST_COLUMN) --spine $(TOP_SPINE) --channel $(TOP_CHANNEL) --edge $(TOP_EDGE) \
	  --core-margin $(TOP_CORE_MARGIN) --region-gap $(TOP_ROW_HALO) --stage-depth $(TOP_STAGE_DEPTH) \
	  --m6-straps $(TOP_M6_STRAPS) --out $(@D)
	python3 flow/top/bumps.py --plan $(@D)/plan.json --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) \
	  --mesh-pitch $(TOP_MESH_PITCH) --mesh-width $(TOP_MESH_WIDTH) \
	  --voltage $(TOP_SUPPLY_VOLTS) --out $(@D)
	$(call top_layout_run,floorplan,$(TOP_FLOORPLAN_VARS),NETLIST=$(TOP_NETLIST))

floorplan-top: $(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb

# GLOBAL PLACEMENT
TOP_GPLACE_VARS = TOP_PLACE_DENSITY TOP_PLACE_SEED TOP_ROUTABILITY_TARGET TOP_SYNC_FIRST_STAGES TOP_FIRST_CHAIN

$(TOP_GPLACE_DIR)/inputs.sha: FORCE | $(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb $(TOP_FLOORPLAN_DIR)/plan.tcl flow/top/gplace.tcl $(TOP_LOAD_SCRIPTS) \
	  $(TOP_SDC_FILES),$(TOP_LAYOUT_VARS) $(TOP_GPLACE_VARS))

$(TOP_GPLACE_DIR)/$(TOP_DESIGN).odb: $(TOP_GPLACE_DIR)/inputs.sha
	$(call top_layout_run,gplace,$(TOP_GPLACE_VARS),STAGE_INPUT=$(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb \
	  PLAN=$(TOP_FLOORPLAN_DIR)/plan.tcl)

# SCAN CHAINS
TOP_SCAN_VARS = TOP_SCAN_CHAINS TOP_FIRST_CHAIN

$(TOP_SCAN_DIR)/inputs.sha: FORCE | $(TOP_GPLACE_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_GPLACE_DIR)/flops.tsv flow/top/scan_chains.py,$(TOP_SCAN_VARS))

$(TOP_SCAN_DIR)/chains.tsv: $(TOP_SCAN_DIR)/inputs.sha
	python3 flow/top/scan_chains.py --flops $(TOP_GPLACE_DIR)/flops.tsv --chains $(TOP_SCAN_CHAINS) \
	  --first $(TOP_FIRST_CHAIN) --out $@ --report $(@D)/chains.rpt

# PLACEMENT
TOP_PLACE_VARS = SCAN_OUT_BUFFER CLOCK_GATE_CELL TOP_CLOCK_GATE_CELL

$(TOP_PLACE_DIR)/inputs.sha: FORCE | $(TOP_SCAN_DIR)/chains.tsv
	$(call stamp,$(TOP_GPLACE_DIR)/$(TOP_DESIGN).odb $(TOP_SCAN_DIR)/chains.tsv flow/top/place.tcl flow/common/scan_stitch.tcl \
	  flow/common/timing_report.tcl $(TOP_LOAD_SCRIPTS) $(TOP_SDC_FILES),$(TOP_LAYOUT_VARS) $(TOP_PLACE_VARS))

$(TOP_PLACE_DIR)/$(TOP_DESIGN).odb: $(TOP_PLACE_DIR)/inputs.sha
	$(call top_layout_run,place,$(TOP_PLACE_VARS),STAGE_INPUT=$(TOP_GPLACE_DIR)/$(TOP_DESIGN).odb SCAN_CHAINS_TSV=$(TOP_SCAN_DIR)/chains.tsv)

place-top: $(TOP_PLACE_DIR)/$(TOP_DESIGN).odb

# CLOCK TREE
TOP_REPAIR_VARS = TOP_REPAIR_CORNERS $(foreach corner,$(TOP_REPAIR_CORNERS),TOP_CORNER_LIBS_$(corner)) \
                  TOP_SETUP_MARGIN TOP_HOLD_MARGIN
TOP_REPAIR_LIBS = $(foreach corner,$(TOP_REPAIR_CORNERS),$(TOP_CORNER_LIBS_$(corner)))
top_repair_env  = $(call stage_env,$(foreach corner,$(TOP_REPAIR_CORNERS),TOP_CORNER_LIBS_$(corner))) \
                  REPAIR_CORNERS='$(TOP_REPAIR_CORNERS)'
TOP_CTS_VARS    = $(TOP_REPAIR_VARS) TOP_CTS_ARGS

$(TOP_CTS_DIR)/inputs.sha: FORCE | $(TOP_PLACE_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_PLACE_DIR)/$(TOP_DESIGN).odb flow/top/cts.tcl $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES) \
	  $(TOP_REPAIR_LIBS),$(TOP_LAYOUT_VARS) $(TOP_CTS_VARS))

$(TOP_CTS_DIR)/$(TOP_DESIGN).odb: $(TOP_CTS_DIR)/inputs.sha
	$(call top_layout_run,cts,$(TOP_CTS_VARS),STAGE_INPUT=$(TOP_PLACE_DIR)/$(TOP_DESIGN).odb $(top_repair_env))

cts-top: $(TOP_CTS_DIR)/$(TOP_DESIGN).odb

# GLOBAL ROUTE
# From here on the SDC is read with the tree built. The estimates on the
# global routes foretell the extraction from the kit's rules (ESTIMATE_RULES):
# with the platform's values for each layer they put the top's clock latency
# at 570 ps against 523 ps extracted after detailed routing, the partitions'
# clock pins 30 to 43 ps late, and the repair paid for misses that the
# extraction did not have.
$(TOP_GROUTE_DIR)/inputs.sha: FORCE | $(TOP_CTS_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_CTS_DIR)/$(TOP_DESIGN).odb flow/top/groute.tcl flow/common/input_buffers.tcl $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES) \
	  $(TOP_REPAIR_LIBS) $(RCX_RULES),$(TOP_LAYOUT_VARS) $(TOP_REPAIR_VARS) TOP_INPUT_BUFFER_CELL RCX_RULES)

$(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb: $(TOP_GROUTE_DIR)/inputs.sha
	$(call top_layout_run,groute,$(TOP_REPAIR_VARS),STAGE_INPUT=$(TOP_CTS_DIR)/$(TOP_DESIGN).odb CLOCK_TREE_BUILT=1 \
	  INPUT_BUFFER_CELL=$(TOP_INPUT_BUFFER_CELL) ESTIMATE_RULES=$(RCX_RULES) $(top_repair_env))

groute-top: $(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb

# DETAILED ROUTE
# No via may land on a partition pin within this strip along the pin edges.
TOP_PIN_EDGE_STRIP = 0.3
TOP_ROUTE_VARS = $(TOP_REPAIR_VARS) RCX_RULES TOP_PIN_EDGE_STRIP

$(TOP_ROUTE_DIR)/inputs.sha: FORCE | $(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb flow/top/route.tcl $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES) \
	  $(TOP_REPAIR_LIBS) $(RCX_RULES),$(TOP_LAYOUT_VARS) $(TOP_ROUTE_VARS))

$(TOP_ROUTE_DIR)/$(TOP_DESIGN).odb: $(TOP_ROUTE_DIR)/inputs.sha
	$(call top_layout_run,route,$(TOP_ROUTE_VARS),STAGE_INPUT=$(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb CLOCK_TREE_BUILT=1 \
	  $(top_repair_env) RCX_RULES=$(RCX_RULES))

# The router must leave no marker, and no top signal may lie on M6 over the
# two thirds of a partition that it keeps for itself, nor on the keep-out
# layers over a partition away from its pin edges. The keep-outs except the
# supply nets, so these checks stand for them on the signal wires.
top_checked_areas = $(shell python3 -c 'import json, sys; inset = float(sys.argv[3]); parts = json.load(open(sys.argv[1]))["partitions"].values(); print(" ".join(["--area M6 " + " ".join(f"{v:.3f}" for v in part["m6_closed"]) for part in parts] + [f"--area {layer} {x:.3f} {y + inset:.3f} {x + w:.3f} {y + h - inset:.3f}" for part in parts for (x, y), (w, h) in [(part["origin"], part["size"])] for layer in sys.argv[2].split()]))' $(TOP_FLOORPLAN_DIR)/plan.json "$(TOP_KEEPOUT_LAYERS)" $(TOP_KEEPOUT_INSET))
define top_route_checks
	rm -f $(1)/checks_*.rpt
	python3 flow/common/route_checks.py --def $(1)/$(TOP_DESIGN).def --lef $(TECH_LEF) --drc $(1)/drc.rpt \
	  $(top_checked_areas) --out $(1)/checks_partitions.rpt --pending signoff/pending --key $(if $(2),$(2),$(TOP_DESIGN)_route_drc)
	cat $(1)/checks_*.rpt > $@
endef

$(TOP_ROUTE_DIR)/checks.rpt: $(TOP_ROUTE_DIR)/$(TOP_DESIGN).odb flow/common/route_checks.py
	$(call top_route_checks,$(TOP_ROUTE_DIR))

# Fault run: M6 over each whole partition, the third that the top may use included.
top_m6_outlines = $(shell python3 -c 'import json, sys; print(" ".join(f"--area M6 {x:.3f} {y:.3f} {x + w:.3f} {y + h:.3f}" for part in json.load(open(sys.argv[1]))["partitions"].values() for (x, y), (w, h) in [(part["origin"], part["size"])]))' $(TOP_FLOORPLAN_DIR)/plan.json)
# Then the routed top against a row of one marker: with two markers added to
# its router report the row is smaller than the miss, and with its own report
# the row lists a miss that is gone.
top_route_check_fault = python3 flow/common/route_checks.py --def $(TOP_FINAL_DIR)/$(TOP_DESIGN).def --lef $(TECH_LEF) \
  --drc $(1) $(top_checked_areas) --out $(CHECK_FAULT_DIR)/route_checks_out.rpt \
  --pending $(CHECK_FAULT_DIR)/route_pending --key $(TOP_DESIGN)_route_drc
route-checks-fault: $(TOP_FINAL_DIR)/checks.rpt
	$(call check_fault,python3 flow/common/route_checks.py --def $(TOP_FINAL_DIR)/$(TOP_DESIGN).def --lef $(TECH_LEF) \
	  --drc $(TOP_FINAL_DIR)/drc.rpt $(top_m6_outlines) --out $(CHECK_FAULT_DIR)/route_checks_out.rpt,route_checks,with M6 closed over whole partitions,FAIL  )
	printf '$(TOP_DESIGN)_route_drc  [markers=1]  fault run: a row of one marker\n' > $(CHECK_FAULT_DIR)/route_pending
	{ cat $(TOP_FINAL_DIR)/drc.rpt; for net in a b; do \
	  printf 'violation type: Short\n\tsrcs: net:fault_%s net:fault_%s_1\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M3\n' $$net $$net; \
	  done; } > $(CHECK_FAULT_DIR)/route_drc_two.rpt
	$(call check_fault,$(call top_route_check_fault,$(CHECK_FAULT_DIR)/route_drc_two.rpt),route_checks_smaller,with two more markers than its row of one,is worse than the row)
	$(call check_fault,$(call top_route_check_fault,$(TOP_FINAL_DIR)/drc.rpt),route_checks_gone,on a row of one marker where none remains,a miss that no longer exists)

route-top: $(TOP_ROUTE_DIR)/checks.rpt

# ECO
# As at the partition, with the partition pin-edge strips of the route stage
# held while the changed nets are routed.
TOP_ECO_VARS = $(TOP_REPAIR_VARS) RCX_RULES TOP_PIN_EDGE_STRIP ECO_SETUP_CORNER ECO_HOLD_CORNER ECO_TRIAL_ENDPOINTS \
               ECO_HOLD_CELL ECO_HOLD_CELL_PS ECO_REPAIR_BUFFER ECO_ROUTE_ITERATIONS

$(TOP_ECO_DIR)/inputs.sha: FORCE | $(TOP_ROUTE_DIR)/checks.rpt
	$(call stamp,$(TOP_ROUTE_DIR)/$(TOP_DESIGN).odb $(TOP_ROUTE_DIR)/$(TOP_DESIGN).spef $(TOP_ROUTE_DIR)/drc.rpt \
	  flow/top/eco_report.tcl flow/top/eco.tcl $(ECO_SCRIPTS) $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES) \
	  $(TOP_REPAIR_LIBS) $(RCX_RULES),$(TOP_LAYOUT_VARS) $(TOP_ECO_VARS))

$(TOP_ECO_DIR)/$(TOP_DESIGN).odb: $(TOP_ECO_DIR)/inputs.sha
	@env $(top_layout_env) $(call stage_env,$(TOP_ECO_VARS)) $(top_repair_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/$(TOP_DESIGN).odb \
	  ROUTE_DIR=$(TOP_ROUTE_DIR) CLOCK_TREE_BUILT=1 \
	  $(TOP_RUN) $(RUN_STAGE) --stage top_eco_report --log $(@D)/eco_report.log --summary $(@D)/stage_report.txt -- \
	  $(PNR) flow/top/eco_report.tcl
	$(call eco_plan,$(@D),$(TOP_ROUTE_DIR))
	$(call top_layout_run,eco,$(TOP_ECO_VARS),STAGE_INPUT=$(TOP_ROUTE_DIR)/$(TOP_DESIGN).odb ROUTE_DIR=$(TOP_ROUTE_DIR) \
	  ECO_EDITS=$(@D)/edits.tcl CLOCK_TREE_BUILT=1 $(top_repair_env))

# Violations left after the ECO fail the stage unless signoff/pending lists
# them under fch_top_eco_setup, _hold, _slew, _cap or _drc.
$(TOP_ECO_DIR)/eco.rpt: $(TOP_ECO_DIR)/$(TOP_DESIGN).odb flow/common/eco.py signoff/pending
	$(call eco_check,$(TOP_DESIGN),$(TOP_ECO_DIR),$(TOP_ROUTE_DIR))

$(TOP_ECO_DIR)/checks.rpt: $(TOP_ECO_DIR)/$(TOP_DESIGN).odb flow/common/route_checks.py
	$(call top_route_checks,$(TOP_ECO_DIR),$(TOP_DESIGN)_eco_drc)

eco-top: $(TOP_ECO_DIR)/eco.rpt $(TOP_ECO_DIR)/checks.rpt

# FILL, NETLISTS, PARASITICS AND FINAL DATABASE
TOP_FINAL_VARS = $(TOP_REPAIR_VARS) RCX_RULES FILL_CELLS

$(TOP_FINAL_DIR)/inputs.sha: FORCE | $(TOP_ECO_DIR)/eco.rpt $(TOP_ECO_DIR)/checks.rpt
	$(call stamp,$(TOP_ECO_DIR)/$(TOP_DESIGN).odb flow/top/finish.tcl $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES) \
	  $(TOP_REPAIR_LIBS) $(RCX_RULES),$(TOP_LAYOUT_VARS) $(TOP_FINAL_VARS))

$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb: $(TOP_FINAL_DIR)/inputs.sha
	$(call top_layout_run,finish,$(TOP_FINAL_VARS),STAGE_INPUT=$(TOP_ECO_DIR)/$(TOP_DESIGN).odb CLOCK_TREE_BUILT=1 \
	  $(top_repair_env) RCX_RULES=$(RCX_RULES) FILL_CELLS='$(FILL_CELLS)')

$(TOP_FINAL_DIR)/checks.rpt: $(TOP_FINAL_DIR)/$(TOP_DESIGN).odb flow/common/route_checks.py
	$(call top_route_checks,$(TOP_FINAL_DIR))

final-top: $(TOP_FINAL_DIR)/checks.rpt

# GDS
# The partition's GDS goes in beside the kit's cells. Its SRAMs are empty in
# the kit's GDS, as they are in the partition's own merge.
TOP_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION_LEF)
TOP_GDS_IN   = $(CELL_GDS) $(PORT_BUILD)/final/$(PORT_DESIGN).gds

$(TOP_FINAL_DIR)/$(TOP_DESIGN).gds: $(TOP_FINAL_DIR)/checks.rpt $(KLAYOUT_TECH) $(TOP_GDS_IN)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $(KLAYOUT_TECH) \
	  > $(@D)/klayout.lyt
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TOP_RUN) $(RUN_STAGE) --stage top_gds --log $(@D)/gds.log \
	  --summary $(@D)/stage_gds.txt -- \
	  klayout -zz -rd design_name=$(TOP_DESIGN) -rd in_def=$(@D)/$(TOP_DESIGN).def -rd in_files='$(TOP_GDS_IN)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

gds-top: $(TOP_FINAL_DIR)/$(TOP_DESIGN).gds

# HAND-OFF VIEWS
# One session a corner, from the filled and extracted database. The timing
# model would count the ports' driving cell into every arc, so the views read
# a copy of the constraints without it.
TOP_VIEW_CORNERS = slow typical fast
TOP_VIEW_SDC     = $(TOP_VIEWS_DIR)/sdc/func.sdc

$(TOP_VIEW_SDC): $(TOP_SDC_FILES)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/fch_top/environment.sdc > $(@D)/environment.sdc
	sed 's|constraints/fch_top/environment.sdc|$(@D)/environment.sdc|' $(TOP_SDC) > $@
	! grep -n set_driving_cell $@ $(@D)/environment.sdc

$(TOP_VIEWS_DIR)/inputs.sha: FORCE | $(TOP_FINAL_DIR)/checks.rpt $(TOP_VIEW_SDC)
	$(call stamp,$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb $(TOP_FINAL_DIR)/$(TOP_DESIGN).spef $(TOP_VIEW_SDC) \
	  $(TOP_VIEWS_DIR)/sdc/environment.sdc flow/top/views.tcl $(TOP_REPORT_SCRIPTS) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_CORNER_LIBS_$(corner))),$(TOP_LAYOUT_VARS) TOP_VIEW_CORNERS)

$(TOP_VIEWS_DIR)/$(TOP_DESIGN)_%.lib: $(TOP_VIEWS_DIR)/inputs.sha
	@env $(top_layout_env) LAYOUT_LIBS='$(TOP_CORNER_LIBS_$*)' VIEW_CORNER=$* TOP_SDC=$(TOP_VIEW_SDC) \
	  STAGE_INPUT=$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb VIEW_SPEF=$(TOP_FINAL_DIR)/$(TOP_DESIGN).spef CLOCK_TREE_BUILT=1 \
	  $(TOP_RUN) $(RUN_STAGE) --stage top_views_$* --log $(@D)/views_$*.log --summary $(@D)/stage_$*.txt -- \
	  $(PNR) flow/top/views.tcl
	cp $(TOP_FINAL_DIR)/$(TOP_DESIGN).spef $(@D)/$(TOP_DESIGN)_$*.spef

$(TOP_VIEWS_DIR)/$(TOP_DESIGN).lef: $(TOP_VIEWS_DIR)/$(TOP_DESIGN)_slow.lib

# The netlist, SDC and GDS are the final stage's.
$(TOP_VIEWS_DIR)/$(TOP_DESIGN).gds: $(TOP_FINAL_DIR)/$(TOP_DESIGN).gds $(TOP_VIEWS_DIR)/$(TOP_DESIGN).lef
	cp $(TOP_FINAL_DIR)/$(TOP_DESIGN).v $(TOP_FINAL_DIR)/$(TOP_DESIGN).sdc $(@D)/
	cp $< $@

views-top: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/$(TOP_DESIGN)_$(corner).lib) \
           $(TOP_VIEWS_DIR)/$(TOP_DESIGN).lef $(TOP_VIEWS_DIR)/$(TOP_DESIGN).gds

# IR TRIAL
TOP_IR_VARS = TOP_TYPICAL_LIBS TOP_SUPPLY_VOLTS TOP_PARTITION_MW TOP_SRAM_MW TOP_INPUT_ACTIVITY

$(TOP_IR_DIR)/inputs.sha: FORCE | $(TOP_PLACE_DIR)/$(TOP_DESIGN).odb
	$(call stamp,$(TOP_PLACE_DIR)/$(TOP_DESIGN).odb $(TOP_FLOORPLAN_DIR)/VDD.vsrc $(TOP_FLOORPLAN_DIR)/VSS.vsrc \
	  flow/top/ir.tcl $(TOP_LOAD_SCRIPTS) $(TOP_TYPICAL_LIBS),$(TOP_LAYOUT_VARS) $(TOP_IR_VARS))

$(TOP_IR_DIR)/VDD.voltage.csv: $(TOP_IR_DIR)/inputs.sha
	$(call top_layout_run,ir,$(TOP_IR_VARS),STAGE_INPUT=$(TOP_PLACE_DIR)/$(TOP_DESIGN).odb \
	  LAYOUT_LIBS='$(TOP_TYPICAL_LIBS)' BUMP_DIR=$(TOP_FLOORPLAN_DIR))

ir-top: $(TOP_IR_DIR)/VDD.voltage.csv

# IR DROP AT A POWER SCALE
# The final top at IR_SCALE times the power table of a sign-off run, fed at
# the bumps' pads as in the trial.
# Each partition takes the power of the partition's own run, as in sign-off.
TOP_IR_RUN       ?= build/signoff/$(TOP_DESIGN)
TOP_IR_SCALED_DIR = $(TOP_BUILD)/ir_scaled

$(TOP_IR_SCALED_DIR)/VDD.voltage.csv: $(TOP_FINAL_DIR)/$(TOP_DESIGN).odb $(TOP_IR_RUN)/power/instances.tsv \
                                      flow/common/ir_scaled.tcl
	@mkdir -p $(@D)
	@env $(call stage_env,THREADS IR_SCALE IR_SUPPLY_VOLTS) LAYOUT_LIBS='$(TOP_TYPICAL_LIBS)' \
	  STAGE_INPUT=$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb IR_POWER_TABLE=$(TOP_IR_RUN)/power/instances.tsv \
	  IR_BLOCK_POWER='$(PORT_DESIGN) $(call run_figure,$(PORT_IR_RUN),power_mw)e-3' IR_SOURCES=$(TOP_FLOORPLAN_DIR) \
	  STAGE_DIR=$(@D) $(TOP_RUN) $(RUN_STAGE) --stage top_ir_scaled --log $(@D)/ir_scaled.log --summary $(@D)/stage.txt -- \
	  $(PNR) flow/common/ir_scaled.tcl

# CONTINUOUS INTEGRATION
# The top needs the partition's abstract, which the partition's flow makes.
# ci-top-route takes it through detailed routing and the router's checks.
ci-top:
	$(MAKE) views-port
	$(MAKE) groute-top ir-top
	@$(MAKE) --no-print-directory stages-top

ci-top-route:
	$(MAKE) views-port gds-port
	$(MAKE) route-top ir-top
	@$(MAKE) --no-print-directory stages-top

stages-top:
	@printf '%-16s %8s %10s %6s\n' stage seconds peak_MiB exit
	@for file in $(foreach dir,SYNTH FLOORPLAN GPLACE PLACE CTS GROUTE ROUTE,$(TOP_$(dir)_DIR)/stage.txt) \
	  $(TOP_ECO_DIR)/stage_report.txt $(foreach dir,ECO FINAL IR,$(TOP_$(dir)_DIR)/stage.txt) \
	  $(TOP_FINAL_DIR)/stage_gds.txt $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/stage_$(corner).txt); do \
	  if [ -f $$file ]; then \
	    awk '{value[$$1] = $$2} END {printf "%-16s %8s %10s %6s\n", value["stage"], value["seconds"], value["peak_mib"], value["status"]}' $$file; \
	  fi; \
	done

clean-top:
	rm -rf $(TOP_SYNTH_DIR) $(TOP_FLOORPLAN_DIR) $(TOP_GPLACE_DIR) $(TOP_SCAN_DIR) $(TOP_PLACE_DIR) $(TOP_CTS_DIR) \
	  $(TOP_GROUTE_DIR) $(TOP_ROUTE_DIR) $(TOP_ECO_DIR) $(TOP_FINAL_DIR) $(TOP_VIEWS_DIR) $(TOP_IR_DIR)

# BUMP SOURCES FOR SIGN-OFF
# The sign-off configuration reads the bumps' feed points from a committed
# copy, because its bench and early checks run before any floorplan exists.
# CI compares the copy with the floorplan that it builds.
TOP_SOURCES      = signoff/fch_top_sources.toml
TOP_FEED_POINTS  = $(TOP_FLOORPLAN_DIR)/feed_points.toml
top_sources_text = { echo "\# Generated by make sources-top (flow/top/feed_points.py) from the bumps and the drawn M9 straps."; \
                     cat $(TOP_FEED_POINTS); }

$(TOP_FEED_POINTS): $(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).odb flow/top/feed_points.py
	python3 flow/top/feed_points.py --bumps $(TOP_FLOORPLAN_DIR)/bumps.json --def $(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).def \
	  --feed-step $(TOP_FEED_STEP) --straps $(TOP_PAD_STRAPS) --out $@

sources-top: $(TOP_FEED_POINTS)
	$(top_sources_text) > $(TOP_SOURCES)

check-sources-top: $(TOP_FEED_POINTS)
	$(top_sources_text) | diff -q - $(TOP_SOURCES)

# Fault runs: with 1 um pads no bump covers a strap, and with 12 um pads each
# covers one strap of its rail where two are planned. The script must stop on both.
feed_points_fault = python3 flow/top/feed_points.py --bumps $(TOP_FLOORPLAN_DIR)/bumps_fault_$(1).json \
  --def $(TOP_FLOORPLAN_DIR)/$(TOP_DESIGN).def --feed-step $(TOP_FEED_STEP) --straps $(TOP_PAD_STRAPS) \
  --out $(TOP_FLOORPLAN_DIR)/feed_points_fault.toml
bumps_fault = python3 -c "import json; b = json.load(open('$(TOP_FLOORPLAN_DIR)/bumps.json')); b['pad'] = $(1); \
  json.dump(b, open('$(TOP_FLOORPLAN_DIR)/bumps_fault_$(1).json', 'w'))"
sources-top-fault: $(TOP_FEED_POINTS)
	$(call bumps_fault,1.0)
	$(call check_fault,$(call feed_points_fault,1.0),sources_fault,bumps whose 1 um pads cover no strap,covers no M9 strap)
	$(call bumps_fault,12.0)
	$(call check_fault,$(call feed_points_fault,12.0),sources_pad_fault,bumps whose 12 um pads cover one strap each,planned under a pad)
