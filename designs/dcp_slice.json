{
 "top": "dcp_slice",
 "files": [
  "rtl/dcp_pkg.sv",
  "rtl/dcp_sram_256x64.sv",
  "rtl/dcp_clock_gate.sv",
  "rtl/dcp_slice_input_fifo.sv",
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
  "rtl/dcp_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": null,
 "spec": "doc/interface.rst",
 "model": null,
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dcp_slice/config.mk",
  "sdc": [
   "constraints/dcp_slice.func.sdc"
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