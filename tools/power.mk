# SIMULATION FOR POWER
SIM_TOOL       = poppy
SIM_VERSION    = $(shell $(SIM_TOOL) --version 2>/dev/null | head -n 1)

# Netlists run on the kit's cell models without their specify blocks. Files
# with no time scale of their own take 1ns/1ps, so the testbenches go first:
# a time scale set in a file also holds for the files after it.
POWER_SIM      = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps

# Activity is written as SAIF. The window's start is given in the simulator's
# finest precision, which the testbenches set to 1 ps; the run script checks
# the file's time scale and duration against the window.
POWER_SIM_ACTIVITY = --activity {saif} --activity-from {from_ps}
