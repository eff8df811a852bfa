# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
# rst_n is asynchronous and enters through the reset synchronizer, so its way there is bounded by one period.
set_max_delay 851 -ignore_clock_latency -from [get_ports rst_n]
# Its edges bear no relation to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# HOST AND FABRIC-MANAGER INTERFACE
set host_inputs [get_ports {host_req_valid* host_req_hdr* host_birsp_valid* host_birsp_data* host_bisnp_credit* fm_req_valid fm_req_data*}]
set host_outputs [get_ports {host_req_ready* host_birsp_ready* host_bisnp_valid* host_bisnp_data* host_crd_read* host_crd_other* fm_req_ready fm_rsp_valid fm_rsp_data*}]
set_input_delay {*}$outside -max 425 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 425 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# DEVICE INTERFACE
set device_inputs [get_ports {dev*_cpl_valid* dev*_cpl_data* dev*_bisnp_valid dev*_bisnp_data*}]
set device_outputs [get_ports {dev*_grant_valid* dev*_grant_rec* dev*_cpl_ready dev*_bisnp_ready dev*_birsp_valid dev*_birsp_data*}]
set_input_delay {*}$outside -max 340 $device_inputs
set_input_delay {*}$outside -min 0 $device_inputs
set_output_delay {*}$outside -max 340 $device_outputs
set_output_delay {*}$outside -min 0 $device_outputs

# TEST INTERFACE
set test_inputs [get_ports {scan_in* scan_en test_mode bist_start}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max 425 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 425 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
