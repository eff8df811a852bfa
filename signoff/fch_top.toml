include = ["signoff/fch_top.limits.toml", "signoff/fch_top_sources.toml"]
design = "designs/fch_top.json"
patience = 3

# The partition's run whose power each copy takes (-D partition_run=FOLDER).
[vars]
partition_run = "build/signoff/fch_port"

[files]
synth = "build/fch_top/synth/fch_top.v"
def = "build/fch_top/final/fch_top.def"
gds = "build/fch_top/final/fch_top.gds"

# Power is taken over the workload's steady window, and the IR check feeds
# each rail at the bump sites of the floorplan (the included sources).
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fch_port"
lef = "build/fch_port/views/fch_port.lef"
gds = "build/fch_port/final/fch_port.gds"
lib = { slow = "build/fch_port/views/fch_port_slow.lib", typical = "build/fch_port/views/fch_port_typical.lib", fast = "build/fch_port/views/fch_port_fast.lib" }
report = "$partition_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fch_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fch_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fch_top/mbist.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift runs at 10 ns, so its ports get a fifth of the period each way.
[[timing.port]]
name = ["dev*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fm_req_data[48]", "fm_req_data[49]", "fm_req_data[50]", "fm_req_data[51]", "fm_req_data[52]", "fm_req_data[53]", "fm_req_data[54]", "fm_req_data[55]", "fm_req_data[56]", "fm_req_data[57]"]
reason = "bits 57 to 48 of a fabric-manager request are reserved"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage"]
modes = ["func", "mbist"]
reason = "the top's rst_n is asynchronous at its pin and reaches only the two-flop reset synchronizer of top_reset"
