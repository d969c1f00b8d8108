include = "signoff/dcp_top.limits.toml"
design = "designs/dcp_top.json"
patience = 4

[files]
synth = "build/dcp_top/synth/dcp_top.synth.v"
odb = "build/dcp_top/final/dcp_top.odb"
gds = "build/dcp_top/final/dcp_top.gds"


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

# In func mode the scan ports are idle, and their paths run the length of the strip.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "dcp_slice"
lef = "build/dcp_slice/final_views/dcp_slice.lef"
gds = "build/dcp_slice/final/dcp_slice.gds"
lib = { slow = "build/dcp_slice/final_views/dcp_slice.slow.lib", fast = "build/dcp_slice/final_views/dcp_slice.fast.lib", typical = "build/dcp_slice/final_views/dcp_slice.typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, so the chain ports carry no function in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[31:10]"]
reason = "the AHB-Lite slave takes every beat as a single transfer (NONSEQ and SEQ alike) and grants every protection level, and no register has a bit above 9, so these attribute and data bits carry nothing it uses"
