# NETLIST SIMULATION
SIM_TOOL       = poppy

# Netlists run in four states with no delay: the kit's cell models lose their
# timing blocks, and every flop, latch and SRAM word starts unknown.
NETLIST_SIM    = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps

# RTL SIMULATION
RTL_SIM        = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps
SIM_FILES      = -f
SIM_TOP        = --top
SIM_DEFINE     = -D
SIM_INCLUDE    = -I

# Start state of the kit's flops and latches: random:SEED draws each from the
# seed, and 0 or 1 gives all of them that stored value. The kit's flops store
# QN, so 0 starts every register at 1. SRAM words and nets still start unknown.
sim_start      = -initreg $(1)
