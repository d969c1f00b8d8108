include = "signoff/dcp_top.limits.toml"
design = "designs/dcp_top.json"
patience = 4

# The A0 folder is the start of the ECO and the B0 folders its results.
[vars]
a0 = "build/dcp_top/final"
b0 = "build/dcp_top/b0"
slice_b0 = "build/dcp_slice/b0"

[files]
synth = "build/dcp_top/synth/dcp_top.synth.v"
odb = "$b0/dcp_top.odb"
gds = "$b0/dcp_top.gds"

[frozen]
start = "$a0/dcp_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "placement is not kept, because it holds every A0 cell in place, and a cell that B0 resizes past its free sites must move; macros are fixed in the database, and flow/eco/eco.tcl stops if a macro, clock gate or clock-tree cell is moved or changed"

# Shift mode keeps the functional budgets of each interface, and every other port (scan, clocks,
# resets) is held to half a functional period.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.835]
output_ns = [0.0, 0.835]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# B0's hold uncertainty (10 ps) and signal transition limit (95 ps) stand in
# its SDC. The locked limits bind first, so sdc holds B0 to A0's bars, while
# slack and electrical judge it against its own.
[[mode]]
name = "func"
sdc = ["constraints/dcp_top.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_top.b0.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "dcp_slice"
lef = "$slice_b0/views/dcp_slice.lef"
gds = "$slice_b0/dcp_slice.gds"
lib = { slow = "$slice_b0/views/dcp_slice.slow.lib", fast = "$slice_b0/views/dcp_slice.fast.lib", typical = "$slice_b0/views/dcp_slice.typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the chain ports carry no function in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[31:10]"]
reason = "the AHB-Lite slave takes every beat as a single transfer (NONSEQ and SEQ alike) and grants every protection level, and no register has a bit above 9, so these attribute and data bits carry nothing it uses"
