# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/fch_top/environment.sdc

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
# rst_n is asynchronous and enters through the reset synchronizer, so its way there is bounded by one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Its edges bear no relation to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# PORTS
# The tester side of the chains gets a fifth of the shift period each way. The functional ports are held by the
# tester during shift and take the same budget.
set inputs [get_ports {host_* fm_* dev* scan_in* scan_en test_mode bist_start} -filter "direction == input"]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
