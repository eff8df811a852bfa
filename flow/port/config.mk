# DESIGN
PORT_DESIGN      = fch_port
PORT_JSON        = designs/fch_port.json
PORT_BUILD       = build/fch_port
THREADS          = 4

# KIT
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_MASTER      = fakeram_256x64
SRAM_LEF         = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_LIB         = $(LIB_DIR)/$(SRAM_MASTER).lib
CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SITE             = asap7sc7p5t
TRACKS_TCL       = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SETRC_TCL        = $(PLATFORM_DIR)/setRC.tcl

# LVT is the working threshold. The RVT sequential library is read only for the
# clock gate that fch_clkgate instantiates; every other RVT cell is barred.
corner_libs      = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
                   $(SRAM_LIB)
LIBS_SLOW        = $(call corner_libs,SS)
LIBS_TYPICAL     = $(call corner_libs,TT)
LIBS_FAST        = $(call corner_libs,FF)
CLOCK_GATE_CELL  = ICGx1_ASAP7_75t_R
LAYOUT_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# SYNTHESIS
# Flops without a scan twin (DFFHQx4, the falling-edge and set/reset flops) are
# barred so that every flop can be swapped for SDFH after the floorplan. Scan
# flops come in only by that swap, and the x1p and xp cells are barred for pin access.
SYNTH_SDC        = constraints/fch_port/func.sdc
DONT_USE         = *_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF* \
                   *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_EFFORT     = medium

# LAYOUT
# Repairs may size the scan flops but never bring plain flops back.
LAYOUT_DONT_USE  = *_ASAP7_75t_R DFF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# Hold repair alone may use the delay cells, which give about twice the delay
# of a buffer of their area. The x1p and xp bar above keeps them out of every
# other repair.
HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# FLOORPLAN
# The outline is fixed at RTL freeze from 63% utilization of cells and macros
# after synthesis and scan. The frozen RTL gives 62.7%, so the first cut stays.
DIE_WIDTH        = 75.6
DIE_HEIGHT       = 140.4

# Two SRAMs side by side on the west edge, centred in the middle third of the
# height and mirrored (MY) so that their pins face east. The channel between
# them takes the west macro's 139 pins up to M5 and M6 and about five hold
# buffers on each input, and is wider than 14 um so that its rows get taps.
SRAM_ORIENT      = MY
SRAM_WEST_X      = 0.0
SRAM_CHANNEL     = 14.04
SRAM_HALO        = 2.0
TAP_CELL         = TAPCELL_ASAP7_75t_L
TAP_DISTANCE     = 25

# The top routes its spine on M6 over the south third of the partition, the
# third nearest the spine, so no partition signal uses M6 there.
M6_BAND          = 0 0 $(DIE_WIDTH) 46.8

# Two rows along the south pin edge are kept free of cells, so that the pins'
# wires turn into the core over free M2 and M4. The port, input and hold
# buffers had filled the first gcell row beside the pins, where the global
# route overflowed. Four rows also cleared it, but left setup misses that
# the ECO stage could not mend.
SOUTH_PIN_KEEPOUT = 0.54

# PINS
# Device ports and the scan chain ports on the north edge, so that the chains
# reach the die's edge without entering the spine, the rest on the south edge.
# rst_n sits beside req_ready, which it masks on its way out.
PIN_LAYER        = M5
PIN_MARGIN       = 1.0
NORTH_PINS       = dev_* scan_in scan_out
PIN_BESIDE       = rst_n:req_ready

# ABSTRACT
# The top's wire on a pin ends within the pin's 0.084 um, and the merged
# obstruction beyond the depth is wide, so it needs 0.072 um clear past that
# end. 0.3 um leaves room, and a via that lands on a pin from M4 or M6 is
# kept out by the strips over the pin rows.
ABSTRACT_EDGE_DEPTH    = 0.3
ABSTRACT_CLOSED_LAYERS = M4 M6

# POWER GRID
# M1 and M2 rails under the rows, M5 and M6 straps, supply pins on M6 for the
# top's M7. Straps are width, spacing, pitch and offset of the first centre
# line. The M5 offset is on a track and keeps every strap pair clear of the
# west macro's east edge, so that each strap over a macro lands on its rails.
# M5 straps at 5.4 um left 0.46% drop on VDD and 0.53% on VSS against the
# partition's 0.4% share, most of it in the rails and the M2 to M5 via stacks
# between straps. At 2.7 um the drop is 0.25%, and routing stays clean.
RAIL_WIDTH       = 0.018
M5_STRAP         = 0.12 0.072 2.7 0.204
M6_STRAP         = 0.288 0.096 5.4 0.513

# PLACEMENT
PLACE_DENSITY    = 0.70

# The band has no M6 for the partition's signals, so it keeps about 70% of the
# horizontal tracks of the rest of the core (M2 and M4 against M2, M4 and M6).
# A partial blockage holds the placer's cell density there below the target.
# The placer counts the blockage against its target, so 90 holds the band near
# 0.9 x 0.70 = 0.63.
BAND_MAX_DENSITY = 90

SCAN_CHAINS      = 12
SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L

# The first register of fch_sync, on which no chain may end.
SYNC_FIRST_STAGES = *first_stage*
SCAN_FLOPS       = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
                   DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                   DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

# CLOCK TREE
# Every stage from here on repairs the slow corner for setup and the fast one
# for hold, in one session.
REPAIR_CORNERS   = slow fast

# The root gate goes between the device valids on the north edge and the
# spine valids on the south edge that make its enable. The middle of the die
# lies inside u_bank1 (x 30.78 to 47.5 um), so the gate goes into the channel
# between the banks, where the tree builder had put it on the rebuild at
# 23c1f85.
ROOT_GATE        = u_root_gate.u_icg
ROOT_GATE_AT     = 27.65 63.18

# Each SRAM's clock pin gets a buffer 0.3 um east of it, behind its bank gate.
SRAM_BANKS       = u_bank0 u_bank1
SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
SRAM_CLOCK_OFFSET = 0.3

# The tree is kept balanced, because registers on port paths must stay within
# 30 ps of the mean arrival at every corner.
CTS_MAX_SKEW     = 30

# TIMING REPAIR
# Hold keeps 10 ps beyond the 8 ps of uncertainty, 4 to 6 ps of it for flat
# timing at the top and the rest for the step from estimated to extracted
# wires.
SETUP_MARGIN     = 0
HOLD_MARGIN      = 10

# An input buffer put back after the last repair drives the input's whole
# net, up to the root clock gate in the middle of the partition.
INPUT_BUFFER_CELL = BUFx6f_ASAP7_75t_L

# ECO
# Both levels: setup is judged at the slow corner and hold at the fast one,
# as at sign-off. The report session times the cells of the 20 worst setup
# endpoints at their other sizes. A hold cell's delay at the fast corner is
# an estimate that only sets how many go in, since the timing after the ECO
# decides. The router gets one round after the first: later rounds at the top
# rip up wires round the 96 markers on the partitions' pin edges, and took
# them to 243 in a trial on top route 3.
ECO_SETUP_CORNER     = slow
ECO_HOLD_CORNER      = fast
ECO_TRIAL_ENDPOINTS  = 20
ECO_HOLD_CELL        = BUFx2_ASAP7_75t_L
ECO_HOLD_CELL_PS     = 8
ECO_REPAIR_BUFFER    = BUFx4f_ASAP7_75t_L
ECO_ROUTE_ITERATIONS = 1

# FILL AND PARASITICS
# Gaps beside the RVT clock gates take RVT fill, the rest LVT.
fill_cells       = DECAPx10_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx4_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
                   DECAPx1_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) FILLERxp5_ASAP7_75t_$(1)
FILL_CELLS       = $(call fill_cells,L) $(call fill_cells,R)
RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
# The RVT library is streamed for the clock gates.
KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_ALLOW_EMPTY  = fakeram.*

# VIEWS
# Written from the filled and extracted partition, one corner a session.
VIEW_CORNERS     = slow typical fast
