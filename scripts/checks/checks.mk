# OWN CHECKS
CHECKS_DIR       = build/checks
CHECKS           = scripts/checks
CHECK_PORT_DIR   = $(CHECKS_DIR)/$(PORT_DESIGN)
CHECK_FAULT_DIR  = $(CHECKS_DIR)/faults

.PHONY: checks checks-port checks-top checks-faults check-estimate-top \
        check-vt-port check-gating-port check-floorplan-port check-clock-port \
        check-vt-top check-gating-top check-floorplan-top check-clock-top check-flat-top \
        check-vt-fault check-gating-fault check-floorplan-fault check-clock-fault check-flat-fault \
        check-flat-pending-fault

checks: checks-port checks-top checks-faults

checks-port: check-vt-port check-gating-port check-floorplan-port check-clock-port

checks-top: check-vt-top check-gating-top check-floorplan-top check-clock-top check-flat-top

checks-faults: check-vt-fault check-gating-fault check-floorplan-fault check-clock-fault check-flat-fault \
               check-flat-pending-fault

# INPUTS
# The top's routed database lands in its final folder. Until then the top's
# checks can be pointed at the global-routed top with
# TOP_CHECK_DIR=build/checks/top_groute TOP_CLOCK_TREE=0, after
# make check-estimate-top.
PORT_CHECK_NETLIST = $(FINAL_DIR)/$(PORT_DESIGN).v
PORT_CHECK_DEF     = $(FINAL_DIR)/$(PORT_DESIGN).def
PORT_CHECK_DB      = $(FINAL_DIR)/$(PORT_DESIGN).odb
PORT_CHECK_SPEF    = $(FINAL_DIR)/$(PORT_DESIGN).spef
TOP_CHECK_DIR     ?= $(TOP_BUILD)/final
TOP_CLOCK_TREE    ?= 1
TOP_CHECK_NETLIST  = $(TOP_CHECK_DIR)/$(TOP_DESIGN).v
TOP_CHECK_DEF      = $(TOP_CHECK_DIR)/$(TOP_DESIGN).def
CHECK_TOP_DIR      = $(CHECKS_DIR)/$(TOP_DESIGN)_$(notdir $(TOP_CHECK_DIR))

# Every threshold of the kit, so that a cell of any of them is recognized.
CHECK_CELL_LEFS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS       = $(CHECK_CELL_LEFS) $(SRAM_LEF) $(PARTITION_LEF)
PARTITIONS       = $(foreach index,0 1 2 3 4 5 6 7,u_port$(index))

# A timing session of the whole top takes about half a minute; one that runs
# past this many seconds is stopped and fails.
SESSION_LIMIT    = 900
session_tool     = timeout $(SESSION_LIMIT) $(PNR)

# A fault target feeds its check a bad copy and passes only when the check
# fails with the expected message, so that a failure for another reason (a
# missing file, say) is not taken for the fault.
check_fault = @mkdir -p $(CHECK_FAULT_DIR); \
  if $(1) > $(CHECK_FAULT_DIR)/$(2).rpt 2>&1; then \
    echo "FAIL  the check passed $(3)"; exit 1; \
  elif grep -q -- '$(4)' $(CHECK_FAULT_DIR)/$(2).rpt; then \
    grep -m 1 -- '$(4)' $(CHECK_FAULT_DIR)/$(2).rpt; echo "pass  the check failed $(3)"; \
  else \
    tail -n 5 $(CHECK_FAULT_DIR)/$(2).rpt; echo "FAIL  the check failed $(3), but not on '$(4)'"; exit 1; \
  fi

# VT SHARE
# Cell names carry the threshold in the kit: _SL is SLVT, _L LVT, _R RVT.
VT_CLASSES       = SLVT=*_ASAP7_75t_SL LVT=*_ASAP7_75t_L RVT=*_ASAP7_75t_R
SLVT_MAX         = 28
vt_share = $(PYTHON) $(CHECKS)/vt_share.py --lef $(CHECK_LEFS) $(foreach class,$(VT_CLASSES),--vt '$(class)') \
  --max SLVT=$(SLVT_MAX)

check-vt-port:
	@mkdir -p $(CHECK_PORT_DIR)
	$(vt_share) --netlist $(PORT_CHECK_NETLIST) | tee $(CHECK_PORT_DIR)/vt_share.rpt

check-vt-top:
	@mkdir -p $(CHECK_TOP_DIR)
	$(vt_share) --netlist $(TOP_CHECK_NETLIST) --partition $(PORT_DESIGN)=$(PORT_CHECK_NETLIST) \
	  | tee $(CHECK_TOP_DIR)/vt_share.rpt

check-vt-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	$(PYTHON) $(CHECKS)/faults.py swap-cells --suffix _ASAP7_75t_L --to _ASAP7_75t_SL \
	  $(PORT_CHECK_NETLIST) $(CHECK_FAULT_DIR)/slvt_half.v
	$(call check_fault,$(vt_share) --netlist $(CHECK_FAULT_DIR)/slvt_half.v,vt_share,on a partition with half its cells SLVT,FAIL  $(PORT_DESIGN): SLVT)

# CLOCK GATING
# The reset synchronizer and the reset copies of the top run without a gate,
# so that a reset reaches every flop whatever the enables hold.
GATED_MIN        = 95
UNGATED_UNITS    = u_reset
CHECK_GATE_LIBS  = $(LIBS_SLOW) $(PARTITION_LIB_SLOW)
clock_gating = $(PYTHON) $(CHECKS)/clock_gating.py --liberty $(CHECK_GATE_LIBS) --clock clk --min-share $(GATED_MIN)

check-gating-port:
	@mkdir -p $(CHECK_PORT_DIR)
	$(clock_gating) --netlist $(PORT_CHECK_NETLIST) --root-gate | tee $(CHECK_PORT_DIR)/clock_gating.rpt

check-gating-top:
	@mkdir -p $(CHECK_TOP_DIR)
	$(clock_gating) --netlist $(TOP_CHECK_NETLIST) --partition $(PORT_DESIGN)=$(PORT_CHECK_NETLIST) \
	  $(foreach unit,$(UNGATED_UNITS),--ungated-unit $(unit)) | tee $(CHECK_TOP_DIR)/clock_gating.rpt

check-gating-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	$(PYTHON) $(CHECKS)/faults.py tie --instance $(ROOT_GATE) --pin ENA --value "1'b1" \
	  $(PORT_CHECK_NETLIST) $(CHECK_FAULT_DIR)/root_gate_open.v
	$(call check_fault,$(clock_gating) --netlist $(CHECK_FAULT_DIR)/root_gate_open.v --root-gate,clock_gating,on a partition whose root gate is always open,FAIL  $(PORT_DESIGN): one root gate)

# UTILIZATION AND CHANNELS
FREEZE_UTIL_MAX  = 63
CHANNEL_MAX      = 12
CHANNEL_EDGES    = north south east
floorplan_check = $(PYTHON) $(CHECKS)/floorplan.py $(1) --lef $(CHECK_LEFS)

check-floorplan-port:
	@mkdir -p $(CHECK_PORT_DIR)
	$(call floorplan_check,partition) --def $(PORT_CHECK_DEF) --synthesized $(PORT_NETLIST) \
	  --scan-swap $(SCAN_FLOPS) --max-freeze $(FREEZE_UTIL_MAX) | tee $(CHECK_PORT_DIR)/floorplan.rpt

check-floorplan-top:
	@mkdir -p $(CHECK_TOP_DIR)
	$(call floorplan_check,top) --def $(TOP_CHECK_DEF) --partition-cell $(PORT_DESIGN) --partitions 8 \
	  --edges $(CHANNEL_EDGES) --max-channel $(CHANNEL_MAX) | tee $(CHECK_TOP_DIR)/floorplan.rpt

# The placed top serves as the good copy, since it exists from the first run.
check-floorplan-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	$(PYTHON) $(CHECKS)/faults.py move --instance u_port1 --dx 5 $(TOP_PLACE_DIR)/$(TOP_DESIGN).def \
	  $(CHECK_FAULT_DIR)/wide_channel.def
	$(call check_fault,$(call floorplan_check,top) --def $(CHECK_FAULT_DIR)/wide_channel.def --partition-cell $(PORT_DESIGN) \
	  --partitions 8 --edges $(CHANNEL_EDGES) --max-channel $(CHANNEL_MAX),floorplan,on a top with u_port1 5 um east,FAIL  channel u_port0 to u_port1)

# CLOCK TREE
# One corner a session. The partition's flops are held to the spread that the
# tree builder is given; at the top every partition's flops are held against
# the top's own within the skew that the spine-side budget allows.
CLOCK_CORNERS    = slow typical
PORT_SKEW_MAX    = $(CTS_MAX_SKEW)
LEVEL_SKEW_MAX   = 50
clock_session = env CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_LIBS='$(CORNER_LIBS_$(3))' CHECK_SDC=$(SYNTH_SDC) \
  CHECK_CORNER=$(3) CHECK_PARTITIONS= $(session_tool) $(CHECKS)/clock_tree.tcl

check-clock-port:
	@mkdir -p $(CHECK_PORT_DIR)
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(PORT_CHECK_DB),$(PORT_CHECK_SPEF),$(corner)) \
	  > $(CHECK_PORT_DIR)/clock_$(corner).rpt 2>&1 || { tail -n 5 $(CHECK_PORT_DIR)/clock_$(corner).rpt; exit 1; };)
	$(PYTHON) $(CHECKS)/clock_tree.py $(foreach corner,$(CLOCK_CORNERS),$(CHECK_PORT_DIR)/clock_$(corner).rpt) \
	  --corners $(CLOCK_CORNERS) --max-spread $(PORT_SKEW_MAX) | tee $(CHECK_PORT_DIR)/clock_tree.rpt

check-clock-top: $(CHECK_TOP_DIR)/flat_slow_max.rpt $(CHECK_TOP_DIR)/flat_typical_none.rpt
	$(PYTHON) $(CHECKS)/clock_tree.py $(CHECK_TOP_DIR)/flat_slow_max.rpt $(CHECK_TOP_DIR)/flat_typical_none.rpt \
	  --corners $(CLOCK_CORNERS) --max-between $(LEVEL_SKEW_MAX) --partitions 8 | tee $(CHECK_TOP_DIR)/clock_tree.rpt

# Leaf 1 of every gate's tree gets a hundred times its wire resistance.
check-clock-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	$(PYTHON) $(CHECKS)/faults.py spef --nets 'clknet_leaf_1_*' --factor 100 $(PORT_CHECK_SPEF) \
	  $(CHECK_FAULT_DIR)/slow_leaf.spef
	$(call clock_session,$(PORT_CHECK_DB),$(CHECK_FAULT_DIR)/slow_leaf.spef,slow) > $(CHECK_FAULT_DIR)/clock_slow.rpt 2>&1
	$(call check_fault,$(PYTHON) $(CHECKS)/clock_tree.py $(CHECK_FAULT_DIR)/clock_slow.rpt --corners slow \
	  --max-spread $(PORT_SKEW_MAX),clock_tree,on a partition with slow leaf wires,FAIL  slow: spread)

# FLAT TIMING
# Setup at the slow corner and hold at the fast one, each flat (every
# partition by its netlist and parasitics) and on the partitions' timing
# views; the typical session gives the clock figures only. Hold is also
# timed in the shift mode, where the scan ports and chains are live.
flat_session = env CHECK_SESSION=$(1) CHECK_CORNER=$(2) CHECK_SIDE=$(3) \
  CHECK_LIBS='$(CORNER_LIBS_$(2)) $(if $(filter views,$(1)),$(VIEWS_DIR)/$(PORT_DESIGN)_$(2).lib)' \
  CHECK_TOP=$(TOP_DESIGN) CHECK_TOP_NETLIST=$(5)/$(TOP_DESIGN).v CHECK_TOP_SPEF=$(5)/$(TOP_DESIGN).spef \
  CHECK_PARTITION_NETLIST=$(PORT_CHECK_NETLIST) CHECK_PARTITION_SPEF=$(4) CHECK_PARTITIONS='$(PARTITIONS)' \
  CHECK_SDC=$(if $(7),constraints/$(TOP_DESIGN)/$(7).sdc,$(TOP_SDC)) CHECK_CLOCK_TREE=$(6) $(session_tool) \
  $(CHECKS)/flat_timing.tcl
FLAT_SESSIONS    = flat:slow:max views:slow:max flat:fast:min views:fast:min flat:typical:none \
                   flat:fast:min:scan_shift views:fast:min:scan_shift

define flat_rule
$(CHECK_TOP_DIR)/$(1)_$(2)_$(3)$(if $(4),_$(4)).rpt: FORCE
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),$(3),$$(PORT_CHECK_SPEF),$$(TOP_CHECK_DIR),$$(TOP_CLOCK_TREE),$(4)) > $$@ 2>&1 || { tail -n 5 $$@; exit 1; }
endef
session_part = $(word $(1),$(subst :, ,$(2)))
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_rule,$(call session_part,1,$(session)),$(call session_part,2,$(session)),$(call session_part,3,$(session)),$(call session_part,4,$(session)))))

check-flat-top: $(foreach session,$(filter-out %:none,$(FLAT_SESSIONS)),$(CHECK_TOP_DIR)/$(subst :,_,$(session)).rpt)
	$(PYTHON) $(CHECKS)/flat_timing.py --setup $(CHECK_TOP_DIR)/flat_slow_max.rpt $(CHECK_TOP_DIR)/views_slow_max.rpt \
	  --hold $(CHECK_TOP_DIR)/flat_fast_min.rpt $(CHECK_TOP_DIR)/views_fast_min.rpt \
	  --shift-hold $(CHECK_TOP_DIR)/flat_fast_min_scan_shift.rpt $(CHECK_TOP_DIR)/views_fast_min_scan_shift.rpt \
	  --partitions $(PARTITIONS) \
	  --pending signoff/pending --key $(TOP_DESIGN)_flat | tee $(CHECK_TOP_DIR)/flat_timing.rpt

# PARTITION PORT BUDGETS
# Each partition pin's arrival and required time on the routed top, flat,
# counted from the copy's own reference register: the one that the
# partition's constraints take as its mean clock arrival.
PORT_REFERENCE = $(shell grep -m 1 -o 'reference_pin \[get_pins {[^}]*}' $(FINAL_DIR)/$(PORT_DESIGN).sdc | sed 's/.*{//; s/}$$//')
budget_session = env CHECK_REFERENCE='$(PORT_REFERENCE)' \
  $(subst flat_timing.tcl,budgets.tcl,$(call flat_session,flat,$(1),$(2),$(PORT_CHECK_SPEF),$(TOP_CHECK_DIR),$(TOP_CLOCK_TREE)))

$(CHECK_TOP_DIR)/budgets_%.rpt: FORCE
	@mkdir -p $(@D)
	@[ -n '$(PORT_REFERENCE)' ] || { echo "no reference register in $(FINAL_DIR)/$(PORT_DESIGN).sdc"; exit 1; }
	$(call budget_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) > $@ 2>&1 || { tail -n 5 $@; exit 1; }

budget_check = $(PYTHON) $(CHECKS)/budgets.py --setup $(CHECK_TOP_DIR)/budgets_slow_max.rpt \
  --hold $(CHECK_TOP_DIR)/budgets_fast_min.rpt --partition-sdc $(FINAL_DIR)/$(PORT_DESIGN).sdc

# Misses stand as open while signoff/pending lists them under the key.
budgets-top: $(CHECK_TOP_DIR)/budgets_slow_max.rpt $(CHECK_TOP_DIR)/budgets_fast_min.rpt
	$(budget_check) --pending signoff/pending --key $(TOP_DESIGN)_port_budgets | tee $(CHECK_TOP_DIR)/budgets.rpt

# Fault runs: the same pins against budgets 100 ps tighter must fail, since
# the row lists no setup miss; and the routed top must fail against a row of
# one pin fewer, and against a row of a miss 0.1 ps smaller, than it measures.
budget_smaller = $(PYTHON) $(CHECKS)/pending.py smaller --report $(CHECK_TOP_DIR)/budgets.rpt \
  --key $(TOP_DESIGN)_port_budgets --only $(1) --out $(CHECK_FAULT_DIR)/budgets_pending_$(2)
budgets-top-fault: budgets-top
	$(call check_fault,$(budget_check) --tighten 100 --pending signoff/pending --key $(TOP_DESIGN)_port_budgets,budgets,with every budget 100 ps tighter,partition pins take more than their budgets)
	@mkdir -p $(CHECK_FAULT_DIR)
	$(call budget_smaller,'*_pins',pins)
	$(call check_fault,$(budget_check) --pending $(CHECK_FAULT_DIR)/budgets_pending_pins --key $(TOP_DESIGN)_port_budgets,budgets_pins,against a row of one pin fewer,pins=.* is worse than the row)
	$(call budget_smaller,'*_worst_ps',worst)
	$(call check_fault,$(budget_check) --pending $(CHECK_FAULT_DIR)/budgets_pending_worst --key $(TOP_DESIGN)_port_budgets,budgets_worst,against a row of a smaller miss,worst_ps=.* is worse than the row)

# The partition's clock tree nets are taken out of a copy of its SPEF. The
# global-routed top serves as the good copy, since it exists from the first run.
FAULT_TOP_DIR    = $(CHECKS_DIR)/top_groute
check-flat-fault: $(FAULT_TOP_DIR)/$(TOP_DESIGN).spef
	@mkdir -p $(CHECK_FAULT_DIR)
	$(PYTHON) $(CHECKS)/faults.py spef --nets 'clknet_*' --drop $(PORT_CHECK_SPEF) $(CHECK_FAULT_DIR)/no_clock_nets.spef
	$(call flat_session,flat,slow,max,$(CHECK_FAULT_DIR)/no_clock_nets.spef,$(FAULT_TOP_DIR),0) \
	  > $(CHECK_FAULT_DIR)/flat_slow_max.rpt 2>&1
	$(call flat_session,views,slow,max,$(PORT_CHECK_SPEF),$(FAULT_TOP_DIR),0) > $(CHECK_FAULT_DIR)/views_slow_max.rpt 2>&1
	$(call check_fault,$(PYTHON) $(CHECKS)/flat_timing.py --setup $(CHECK_FAULT_DIR)/flat_slow_max.rpt \
	  $(CHECK_FAULT_DIR)/views_slow_max.rpt --partitions $(PARTITIONS),flat_timing,with a partition SPEF that lacks its clock nets,loaded drivers without parasitics)

# Fault runs of the crossing-path verdict against the open items: the routed
# top against a row of a setup miss that it does not have; and its setup
# sessions with every slack 100 ps lower against a row of a miss 0.1 ps
# smaller than that.
flat_pending_check = $(PYTHON) $(CHECKS)/flat_timing.py --setup $(1) $(2) --partitions $(PARTITIONS) \
  --pending $(3) --key $(TOP_DESIGN)_flat
check-flat-pending-fault:
	@for file in $(CHECK_TOP_DIR)/flat_slow_max.rpt $(CHECK_TOP_DIR)/views_slow_max.rpt; do \
	  [ -f $$file ] || { echo "FAIL  no $$file: make check-flat-top first"; exit 1; }; done
	@mkdir -p $(CHECK_FAULT_DIR)
	printf '$(TOP_DESIGN)_flat_setup  [worst_ps=-0.1]  fault run: a row whose miss is gone\n' > $(CHECK_FAULT_DIR)/flat_pending_gone
	$(call check_fault,$(call flat_pending_check,$(CHECK_TOP_DIR)/flat_slow_max.rpt,$(CHECK_TOP_DIR)/views_slow_max.rpt,$(CHECK_FAULT_DIR)/flat_pending_gone),flat_pending_gone,against a row whose miss is gone,a miss that no longer exists)
	$(PYTHON) $(CHECKS)/faults.py slack --by -100 $(CHECK_TOP_DIR)/flat_slow_max.rpt $(CHECK_FAULT_DIR)/flat_slow_max_lower.rpt
	$(PYTHON) $(CHECKS)/faults.py slack --by -100 $(CHECK_TOP_DIR)/views_slow_max.rpt $(CHECK_FAULT_DIR)/views_slow_max_lower.rpt
	: > $(CHECK_FAULT_DIR)/flat_pending_none
	$(call flat_pending_check,$(CHECK_FAULT_DIR)/flat_slow_max_lower.rpt,$(CHECK_FAULT_DIR)/views_slow_max_lower.rpt,$(CHECK_FAULT_DIR)/flat_pending_none) \
	  > $(CHECK_FAULT_DIR)/flat_pending_measured.rpt || true
	$(PYTHON) $(CHECKS)/pending.py smaller --report $(CHECK_FAULT_DIR)/flat_pending_measured.rpt \
	  --key $(TOP_DESIGN)_flat_setup --out $(CHECK_FAULT_DIR)/flat_pending_smaller
	$(call check_fault,$(call flat_pending_check,$(CHECK_FAULT_DIR)/flat_slow_max_lower.rpt,$(CHECK_FAULT_DIR)/views_slow_max_lower.rpt,$(CHECK_FAULT_DIR)/flat_pending_smaller),flat_pending_smaller,with every setup slack 100 ps lower against a smaller row,worst_ps=.* is worse than the row)

# GLOBAL-ROUTED TOP
# Wires estimated from the global routes stand in for the top's extraction
# while its routed database is built elsewhere.
check-estimate-top: $(CHECKS_DIR)/top_groute/$(TOP_DESIGN).spef

# It is written afresh each time, in seconds, so that a rebuilt global route
# is never missed and the top's stages are never remade from here.
$(CHECKS_DIR)/top_groute/$(TOP_DESIGN).spef: FORCE
	@mkdir -p $(@D)
	env CHECK_DB=$(TOP_GROUTE_DIR)/$(TOP_DESIGN).odb CHECK_LIBS='$(TOP_LAYOUT_LIBS)' SETRC_TCL=$(SETRC_TCL) CHECK_OUT=$(@D) \
	  $(session_tool) $(CHECKS)/estimate.tcl > $(@D)/estimate.log 2>&1 || { tail -n 5 $(@D)/estimate.log; exit 1; }

# PORT BUDGET REFERENCE TRACE
# A record, not a check: the router's timer and the open timer side by side
# at SS on the routed top (same netlist, parasitics and constraints), to show
# how each takes the reference register of the port budgets on the ready
# paths. The record "Top sign-off run" in runs/ quotes it.
.PHONY: trace-budget-top budgets-top budgets-top-fault
OPEN_TIMER       = timeout $(SESSION_LIMIT) sta -no_splash -exit
# TRACE_SPEF can name other parasitics of the same layout, such as those that
# the sign-off command extracts (build/signoff/fch_top/parasitics/SS.spef),
# with TRACE_DIR set apart.
TRACE_DIR       ?= $(CHECKS_DIR)/budget_trace
TRACE_SPEF      ?= $(TOP_FINAL_DIR)/$(TOP_DESIGN).spef
trace_env        = TRACE_LIBS='$(TOP_CORNER_LIBS_slow)' TRACE_NETLIST=$(TOP_FINAL_DIR)/$(TOP_DESIGN).v \
  TRACE_TOP=$(TOP_DESIGN) TRACE_SPEF=$(TRACE_SPEF) TRACE_SDC=$(TOP_SDC) \
  TRACE_OUTPUTS='host_req_ready*' TRACE_INPUTS='host_req_valid*'
trace-budget-top: $(TRACE_SPEF)
	@mkdir -p $(TRACE_DIR)
	env $(trace_env) TRACE_DB=$(TOP_FINAL_DIR)/$(TOP_DESIGN).odb $(session_tool) $(CHECKS)/budget_reference.tcl \
	  > $(TRACE_DIR)/router_timer.rpt 2>&1 || { tail -n 5 $(TRACE_DIR)/router_timer.rpt; exit 1; }
	env $(trace_env) $(OPEN_TIMER) $(CHECKS)/budget_reference.tcl \
	  > $(TRACE_DIR)/open_timer.rpt 2>&1 || { tail -n 5 $(TRACE_DIR)/open_timer.rpt; exit 1; }
	@grep -H -e '^reference register' -e '^mean clock' -e 'slack' $(TRACE_DIR)/router_timer.rpt $(TRACE_DIR)/open_timer.rpt
