# CLOCK
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift and test mode are off in mission mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fch_port/environment.sdc
source constraints/fch_port/ports.sdc
