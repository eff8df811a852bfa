# SYNTHESIS
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -n 1)

# PLACE AND ROUTE
PNR_TOOL       = laypnr
PNR            = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION    = $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)

# The tree builder spends skew on setup unless a limit bounds it.
CTS_ARGS       = -max_skew $(CTS_MAX_SKEW)
