# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each budget is the most that the routed top took outside the pin on two
# routes, measured flat, plus 30 ps. Where the earliest arrival at FF falls
# before the mean clock arrival, or the top wants a spine output to change
# after it, the minimum is taken 15 ps further out.

# SPINE SIDE
set spine_inputs [get_ports {req_valid* req_hdr* birsp_valid birsp_data* bisnp_ready cfg_*} -filter "direction == input"]
set spine_outputs [get_ports {birsp_ready bisnp_valid bisnp_data* crd_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max 230 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 390 $spine_outputs
set_output_delay {*}$outside -min -30 $spine_outputs

# The ready crosses the spine to the host ready flop in the west column.
set_output_delay {*}$outside -max 650 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# RESET
set_input_delay {*}$outside -max 340 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# IDENTITY AND TEST
# In mission mode the scan inputs are timed against the top's budget at its
# own scan ports, so they take far more outside than the other controls.
set control_inputs [get_ports {port_id* scan_en test_mode bist_start}]
set_input_delay {*}$outside -max 200 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max 550 [get_ports scan_in*]
set_input_delay {*}$outside -min -30 [get_ports scan_in*]
set_output_delay {*}$outside -max 320 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -max 630 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# DEVICE SIDE
# The valids meet the root gate's enable ahead of the tree, which leaves
# them 7 ps over the measured share instead of 30. The record bits carry the
# top's hold buffers towards the device pins.
set device_valids [get_ports {dev_cpl_valid* dev_bisnp_valid}]
set device_data [get_ports {dev_cpl_data* dev_bisnp_data*}]
set device_outputs [get_ports dev_* -filter "direction == output"]
set_input_delay {*}$outside -max 410 $device_valids
set_input_delay {*}$outside -max 480 $device_data
set_input_delay {*}$outside -min -30 [concat $device_valids $device_data]
set_output_delay {*}$outside -max 440 $device_outputs
set_output_delay {*}$outside -max 550 [get_ports dev_grant_rec*]
set_output_delay {*}$outside -min 0 $device_outputs
