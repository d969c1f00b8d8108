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

# Shift mode keeps the functional budgets of each interface, and the chain pins take 3 ns each way
# in it. Every other port (scan_en, test_mode, clocks, resets, and the chain pins in func) is held
# to the mesh budget.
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
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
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
names = [
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
  "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the AHB-Lite slave takes every beat as a single transfer (NONSEQ and SEQ alike) and grants every protection level, and no register has a bit above 9, so these attribute and data bits carry nothing it uses"

# Handshakes between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_control.request", "u_registers.u_count_request.request", "u_registers.u_count_data.request", "u_registers.u_injected.request"]
to = ["u_registers.*.u_sync_request.first_stage"]
reason = "the toggle of each register handshake (CTRL and ECC_INJECT values and the counter index from hclk, the counter value and the ECC_INJECT report from clk) enters two flops of dcp_sync_2ff in the receiving domain, and only the second one feeds its edge detect"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_control.acknowledge", "u_registers.u_count_request.acknowledge", "u_registers.u_count_data.acknowledge", "u_registers.u_injected.acknowledge"]
to = ["u_registers.*.u_sync_acknowledge.first_stage"]
reason = "the receiving half returns its registered copy of the toggle as the acknowledge, and the sending half takes it through two flops of dcp_sync_2ff before it accepts another word"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_control.held_data", "u_registers.u_control.live", "u_registers.u_count_request.held_data", "u_registers.u_count_request.live"]
to = ["u_registers.u_control.dst_data", "u_registers.u_control.captured_live", "u_registers.u_count_request.dst_data", "u_registers.u_count_request.captured_live"]
reason = "the hclk half loads the CTRL and ECC_INJECT word or the counter index into held_data on the edge that flips its request and changes neither it nor live until the acknowledge has come back, and the clk half captures them only on the edge that its synchronized request shows, at the earliest on the third clk edge after they last changed"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_count_data.held_data", "u_registers.u_count_data.live", "u_registers.u_injected.held_data", "u_registers.u_injected.live"]
to = ["u_registers.u_count_data.dst_data", "u_registers.u_count_data.captured_live", "u_registers.u_injected.dst_data", "u_registers.u_injected.captured_live"]
reason = "the clk half loads the counter value or the slice of the ECC_INJECT report into held_data on the edge that flips its request and changes neither it nor live until the acknowledge has come back, and the hclk half captures them only on the edge that its synchronized request shows, at the earliest on the third hclk edge after they last changed"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.*", "u_reset_sync_running_hclk.*"]
modes = ["func"]
reason = "the controller reset asserts its clk synchronizer and the hclk one that tells the AHB slave the controller domain is in reset at once, and each is released through two DFFASRHQNx1 stages of its own clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_hclk.*", "u_reset_sync_hresetn_clk.*"]
modes = ["func"]
reason = "the fabric reset asserts the AHB slave's synchronizer and the clk one that clears the clk halves of the handshakes at once, and each is released through two DFFASRHQNx1 stages of its own clock"

[[crossing]]
scheme = "reset"
from = ["clk_cross_rst_n"]
to = ["u_reset_sync_controller_hclk.*"]
modes = ["func"]
reason = "the clear of the clk halves of the handshakes (controller reset or hresetn seen in clk) asserts a reset synchronizer in hclk, so the hclk halves are released only after the clk halves, two hclk edges later and then through two ordinary flops"
