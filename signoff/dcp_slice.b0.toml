include = "signoff/dcp_slice.limits.toml"
design = "designs/dcp_slice.json"
patience = 3

# The A0 folder is the start of the ECO and the B0 folder its result.
[vars]
a0 = "build/dcp_slice/final"
b0 = "build/dcp_slice/b0"

[files]
synth = "build/dcp_slice/synth/dcp_slice.synth.v"
odb = "$b0/dcp_slice.odb"
gds = "$b0/dcp_slice.gds"

[frozen]
start = "$a0/dcp_slice.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "placement is not kept, because it holds every A0 cell in place, and a cell that B0 resizes past its free sites must move; macros are fixed in the database, and flow/eco/eco.tcl stops if a macro, clock gate or clock-tree cell is moved or changed"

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

# B0's hold uncertainty (10 ps) and signal transition limit (95 ps) stand in
# its SDC. The locked limits bind first, so sdc holds B0 to A0's bars, while
# slack and electrical judge it against its own.
[[mode]]
name = "func"
sdc = ["constraints/dcp_slice.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_slice.b0.shift.sdc"]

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
