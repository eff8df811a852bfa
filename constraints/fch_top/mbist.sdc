# CLOCK
# The partitions run BIST on the functional clock. The top has no paths that only BIST uses, so this mode keeps
# the functional budgets.
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
# The BIST clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/fch_top/environment.sdc
source constraints/fch_top/ports.sdc
