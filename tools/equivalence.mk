# EQUIVALENCE
# Scan is compared in functional mode. scan_en is held at 0 in the job, and
# scan_out is taken off both sides because the chains exist only in layout.
EQ_TOOL       = eqcheck
EQ_JOB        = tools/equivalence_job.yaml
EQ_NETLIST    = tools/eq_netlist.py
EQ_LIBS       = $(LIBS_SLOW)
EQ_WALL       = 1200
EQ_MEMORY     = 8
# Each fault run turns the first output buffer into an inverter. At the top
# the first XOR2x2 of the netlist was used before; on the layout of fb4f3bd
# that gate lies in front of a spine register, and the checker gave no
# answer in 651 s instead of a difference.
EQ_FAULT_PORT = BUFx2_ASAP7_75t_L=INVx2_ASAP7_75t_L@output
EQ_FAULT_TOP  = BUFx2_ASAP7_75t_L=INVx2_ASAP7_75t_L@output
comma        := ,

PORT_EQ_DIR   = $(PORT_BUILD)/eq
PORT_EQ_RTL   = $(call json_list,$(PORT_JSON),files)
TOP_EQ_DIR    = $(TOP_BUILD)/eq
TOP_EQ_RTL    = $(call json_list,$(TOP_JSON),files)

# The top is compared on its routed and filled netlist, the last that its
# flow writes.
TOP_EQ_NETLIST = $(TOP_FINAL_DIR)/$(TOP_DESIGN).v

.PHONY: eq-port eq-top eq-port-fault eq-top-fault

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder and reads everything from in/.
# Arguments: folder, top, netlist, RTL files, reference options, synthesis
# stages as hints (none at the top, whose stages lack the partition), and
# netlist options.
define eq_prepare
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQ_LIBS)) $(5) --remove-port scan_out --threads $(THREADS) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	$(PYTHON) $(EQ_NETLIST) --top $(2) --remove-port scan_out $(7) $(3) $(1)/in/net.v
	$(if $(6),cp -r $(6) $(1)/in/stages)
	sed -e 's|@TOP@|$(2)|' $(if $(6),,-e '/^hints:/d') -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(abspath $(lib))'))|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' -e 's|@MEMORY@|$(EQ_MEMORY)|' $(EQ_JOB) > $(1)/job.yaml
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a tool that could not run.
eq_run = $(RUN_STAGE) --stage $(2) --log $(1)/run.log --summary $(1)/stage.txt -- \
  env -C $$(realpath $(1)) $(EQ_TOOL) --config job.yaml

eq-port: $(PORT_FINAL)
	$(call eq_prepare,$(PORT_EQ_DIR),$(PORT_DESIGN),$(FINAL_DIR)/$(PORT_DESIGN).v,$(PORT_EQ_RTL),,$(SYNTH_DIR)/stages,)
	$(call eq_run,$(PORT_EQ_DIR),eq_port)
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(PORT_EQ_DIR)/run.log

# The partitions are black boxes, compared at their pins.
eq-top: $(TOP_FINAL_DIR)/$(TOP_DESIGN).odb
	$(call eq_prepare,$(TOP_EQ_DIR),$(TOP_DESIGN),$(TOP_EQ_NETLIST),$(TOP_EQ_RTL),--blackbox $(PORT_DESIGN),,)
	$(call eq_run,$(TOP_EQ_DIR),eq_top)
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(TOP_EQ_DIR)/run.log

# FAULT RUNS
# One gate of the netlist is changed, and the check must find the
# difference (exit 1). A proof or any other exit fails these targets.
# The first AND2x2 turned OR2x2 had served until the partition netlist of
# commit ca81df1, where that gate sat where the change does not show, and
# the check rightly proved the two equal. The top's first XOR2x2 becomes an
# XNOR2x2. In the partition that XOR2x2 shows only after 144 cycles and the
# search took 540 s (partition route 11), so there the first output buffer
# becomes an inverter, which differs in the first cycle.
eq-port-fault: $(PORT_FINAL)
	$(call eq_prepare,$(PORT_EQ_DIR)_fault,$(PORT_DESIGN),$(FINAL_DIR)/$(PORT_DESIGN).v,$(PORT_EQ_RTL),,$(SYNTH_DIR)/stages,--change-gate $(EQ_FAULT_PORT))
	status=0; $(call eq_run,$(PORT_EQ_DIR)_fault,eq_port_fault) || status=$$?; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(PORT_EQ_DIR)_fault/run.log && [ $$status -eq 1 ]

eq-top-fault: $(TOP_FINAL_DIR)/$(TOP_DESIGN).odb
	$(call eq_prepare,$(TOP_EQ_DIR)_fault,$(TOP_DESIGN),$(TOP_EQ_NETLIST),$(TOP_EQ_RTL),--blackbox $(PORT_DESIGN),,--change-gate $(EQ_FAULT_TOP))
	status=0; $(call eq_run,$(TOP_EQ_DIR)_fault,eq_top_fault) || status=$$?; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(TOP_EQ_DIR)_fault/run.log && [ $$status -eq 1 ]
