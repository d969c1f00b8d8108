# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition 75 -clock_path [get_clocks clk]
set_max_transition 125 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Scan is off in functional operation, so every scan mux takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TOP CORE INTERFACE
# Request, response, snoop, completion, control and events run to the top
# core through up to 300 um of repeated wire. A top register's clock-to-output
# (about 60 ps at SS) and that wire (about 380 ps) take 445 ps, 40% of the
# period, which leaves the slice about 630 ps after uncertainty for its port
# register. Outputs get the same split in the other direction.
# rst_n comes from a register of the top's reset fan-out, so it is timed like
# the other inputs.
set core_inputs [get_ports {rst_n req_valid req_data[*] rsp_valid rsp_data[*] snp_ready cpl_ready cpl_sent cpl_sent_tag[*] ctl_predict_enable ecc_inject_*}]
set core_outputs [get_ports {req_credit rsp_credit snp_valid snp_data[*] cpl_valid cpl_data[*] evt_*}]
set_input_delay {*}$outside -max 445 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 445 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CHANNEL INTERFACE
# The top's ch budget is 445 ps outside its own pins. Its south band adds a
# port buffer and a few um of wire, about 55 ps, so the slice sees 500 ps.
set channel_inputs [get_ports {rd_ready dw_ready dir_valid dir_data[*]}]
set channel_outputs [get_ports {rd_valid rd_data[*] dw_valid dw_data[*] dir_ready}]
set_input_delay {*}$outside -max 500 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 500 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# SCAN
# The scan pins sit on the north edge with the top core pins and take their budget.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 445 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
