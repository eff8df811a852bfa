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

# Partition budgets, from the routed top's measured shares plus 30 ps, as
# derived in the plan (Port budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req_valid*", "req_hdr*", "birsp_*", "bisnp_*", "crd_*", "cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.230]
output_ns = [-0.030, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [-0.030, 0.550]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dev_*"]
modes = ["func", "mbist"]
input_ns = [-0.030, 0.410]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dev_cpl_data*", "dev_bisnp_data*"]
modes = ["func", "mbist"]
input_ns = [-0.030, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["dev_grant_rec*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.550]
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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["bisnp_data[12]", "bisnp_data[13]", "bisnp_data[14]", "bisnp_data[15]", "bisnp_data[16]"]
reason = "the BI tag sent to the top is {port_id, 5'b0, entry}, so its five middle bits are zero"

[[allow]]
what = "unread_input"
names = ["birsp_data[12]", "birsp_data[13]", "birsp_data[14]", "birsp_data[15]", "birsp_data[16]", "birsp_data[17]", "birsp_data[18]", "birsp_data[19]"]
reason = "the BIRsp's tag bits above the entry number carry the partition number, which the top has already routed by, and five zero bits"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register implements write-data bits 31 to 26, which are reserved"
