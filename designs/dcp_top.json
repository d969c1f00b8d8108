{
 "top": "dcp_top",
 "files": [
  "rtl/dcp_pkg.sv",
  "rtl/dcp_sram_256x64.sv",
  "rtl/dcp_clock_gate.sv",
  "rtl/dcp_slice_input_fifo.sv",
  "rtl/dcp_slice_request_queue.sv",
  "rtl/dcp_slice_secded_encode.sv",
  "rtl/dcp_slice_secded_decode.sv",
  "rtl/dcp_slice_tag_match.sv",
  "rtl/dcp_slice_entry_buffer.sv",
  "rtl/dcp_slice_plru.sv",
  "rtl/dcp_slice_init_walk.sv",
  "rtl/dcp_slice_conflict_table.sv",
  "rtl/dcp_slice_read_table.sv",
  "rtl/dcp_slice_writeback_queue.sv",
  "rtl/dcp_slice_output_queue.sv",
  "rtl/dcp_slice_issue.sv",
  "rtl/dcp_slice_read_stage.sv",
  "rtl/dcp_slice_match_stage.sv",
  "rtl/dcp_slice_decide.sv",
  "rtl/dcp_slice_sram_port.sv",
  "rtl/dcp_slice.sv",
  "rtl/dcp_sync_2ff.sv",
  "rtl/dcp_reset_sync.sv",
  "rtl/dcp_handshake.sv",
  "rtl/dcp_regfile_128x64.sv",
  "rtl/dcp_distributor.sv",
  "rtl/dcp_snoop_tracker.sv",
  "rtl/dcp_completion_arbiter.sv",
  "rtl/dcp_counters.sv",
  "rtl/dcp_ahb_slave.sv",
  "rtl/dcp_registers.sv",
  "rtl/dcp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 1.666,
   "target_ns": 1.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dcp_tb",
  "files": [
   "tb/dcp_tb_pkg.sv",
   "tb/dcp_tb_ref_pkg.sv",
   "tb/dcp_tb_score_pkg.sv",
   "tb/dcp_tb_dram_pkg.sv",
   "tb/dcp_tb_peer_pkg.sv",
   "tb/dcp_tb_mesh_pkg.sv",
   "tb/dcp_tb_ahb.sv",
   "tb/dcp_tb.sv"
  ],
  "inc": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=dirwrite",
   "+test=reset_ctrl",
   "+test=reset_fabric",
   "+test=conflicts",
   "+test=backpressure",
   "+test=region16",
   "+test=ecc",
   "+test=stale+stale_fill",
   "+test=late_response",
   "+test=tables"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": null,
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "dcp_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dcp_top/config.mk",
  "sdc": [
   "constraints/dcp_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}