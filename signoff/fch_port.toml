include = "signoff/fch_port.limits.toml"
design = "designs/fch_port.json"

[files]
synth = "build/fch_port/synth/fch_port.v"
def = "build/fch_port/final/fch_port.def"
gds = "build/fch_port/final/fch_port.gds"

# Each SRAM is taken at 3 mW when accessed every cycle, an estimate because
# the macro's model is abstract.
[power]
macro_mw.fakeram_256x64 = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fch_port/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fch_port/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fch_port/mbist.sdc"]

# Partition budgets, derived from the top's in the plan (Port budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dev_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift runs at 10 ns, so its ports get a fifth of the period each way.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
