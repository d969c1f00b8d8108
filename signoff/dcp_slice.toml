include = "signoff/dcp_slice.limits.toml"
design = "designs/dcp_slice.json"
patience = 3

[files]
synth = "build/dcp_slice/synth/dcp_slice.synth.v"
odb = "build/dcp_slice/final/dcp_slice.odb"
gds = "build/dcp_slice/final/dcp_slice.gds"

# The slice budgets follow from the top's transport and are derived in the plan.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dw_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dir_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dcp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement, so the chain ports carry no function in the RTL"

[[allow]]
what = "unread_input"
names = ["rsp_data[55]", "rsp_data[72]", "rsp_data[73]"]
reason = "each response brings back the whole snoop record, and the slice needs neither its snoop type bit (55) nor the two line address bits that select the channel (72 and 73), which are the slice's own index"
