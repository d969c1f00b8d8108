# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk hclk}]
set_max_transition 75 -clock_path [get_clocks {clk hclk}]
set_max_transition 125 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# MODE
# Shift holds scan_en and test_mode at 1, so every register takes SI and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has only a typical view, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# MESH STOP (clk)
# Shift keeps the functional budgets in ps, because the logic outside does
# not change with the clock.
set mesh_inputs [get_ports {mesh_req_valid mesh_req_data[*] mesh_cpl_ready}]
set mesh_outputs [get_ports {mesh_req_ready mesh_req_remote_ready mesh_cpl_valid mesh_cpl_data[*]}]
set_input_delay {*}$clk_outside -max 500 $mesh_inputs
set_input_delay {*}$clk_outside -min 0 $mesh_inputs
set_output_delay {*}$clk_outside -max 500 $mesh_outputs
set_output_delay {*}$clk_outside -min 0 $mesh_outputs

# CHANNEL SCHEDULERS (clk)
set channel_inputs [get_ports {ch*_rd_ready ch*_dw_ready ch*_dir_valid ch*_dir_data[*]}]
set channel_outputs [get_ports {ch*_rd_valid ch*_rd_data[*] ch*_dw_valid ch*_dw_data[*] ch*_dir_ready}]
set_input_delay {*}$clk_outside -max 445 $channel_inputs
set_input_delay {*}$clk_outside -min 0 $channel_inputs
set_output_delay {*}$clk_outside -max 445 $channel_outputs
set_output_delay {*}$clk_outside -min 0 $channel_outputs

# SOCKET LINK (clk)
set link_inputs [get_ports {link_snp_credit link_rsp_valid link_rsp_data[*]}]
set link_outputs [get_ports {link_snp_valid link_snp_data[*] link_rsp_credit}]
set_input_delay {*}$clk_outside -max 610 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 610 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# AHB-LITE (hclk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 835 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 835 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# SCAN
# Chains 0 to 15 run through the slices on clk and chain 16 holds the hclk
# registers. The chain pins take 3,000 ps each way against their own clock,
# the time that chip integration has for its route to the test pins, which
# the 10000 ps shift cycle allows. scan_en and test_mode keep the mesh budget
# of the pins beside them.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 500 $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 3000 [get_ports scan_in[16]]
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$hclk_outside -max 3000 [get_ports scan_out[16]]
set_output_delay {*}$hclk_outside -min 0 [get_ports scan_out[16]]

# CROSSINGS
# clk and hclk are asynchronous and meet only in handshake synchronizers.
# Shift keeps the functional bound of 1111 ps, which keeps each request and
# its data within a controller cycle of each other, so the data has settled
# when the synchronized request uses it two stages later.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Handshakes from hclk into clk, bounded for the same reason.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# rst_n and hresetn assert asynchronously and are released through reset
# synchronizers, so they have no clock. The functional bound of 1111 ps is
# kept for their wire to every synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]
