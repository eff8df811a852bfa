# CLOCK
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift is off in this mode. The scan_shift mode times the shift paths.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their functional enables in this mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/fch_top/environment.sdc
source constraints/fch_top/ports.sdc
