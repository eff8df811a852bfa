# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE SIDE
set spine_inputs [get_ports {req_valid* req_hdr* birsp_valid birsp_data* bisnp_ready cfg_*} -filter "direction == input"]
set spine_outputs [get_ports {birsp_ready bisnp_valid bisnp_data* crd_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max 200 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 200 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The ready runs unregistered across the spine to the host lanes.
set_output_delay {*}$outside -max 600 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# RESET
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# IDENTITY AND TEST
set control_inputs [get_ports {port_id* scan_in* scan_en test_mode bist_start}]
set control_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max 200 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 200 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# DEVICE SIDE
set device_inputs [get_ports dev_* -filter "direction == input"]
set device_outputs [get_ports dev_* -filter "direction == output"]
set_input_delay {*}$outside -max 370 $device_inputs
set_input_delay {*}$outside -min 0 $device_inputs
set_output_delay {*}$outside -max 370 $device_outputs
set_output_delay {*}$outside -min 0 $device_outputs
