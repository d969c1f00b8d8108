// Top level of the directory-cache predictor, with the four channel slices and the units they share.
module dcp_top
  import dcp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                mesh_req_valid,
  output logic                mesh_req_ready,
  output logic                mesh_req_remote_ready,
  input  logic [REQ_W-1:0]    mesh_req_data,
  output logic                mesh_cpl_valid,
  input  logic                mesh_cpl_ready,
  output logic [CPL_W-1:0]    mesh_cpl_data,
  output logic                ch0_rd_valid,
  input  logic                ch0_rd_ready,
  output logic [RD_W-1:0]     ch0_rd_data,
  output logic                ch0_dw_valid,
  input  logic                ch0_dw_ready,
  output logic [DW_W-1:0]     ch0_dw_data,
  input  logic                ch0_dir_valid,
  output logic                ch0_dir_ready,
  input  logic [DIR_W-1:0]    ch0_dir_data,
  output logic                ch1_rd_valid,
  input  logic                ch1_rd_ready,
  output logic [RD_W-1:0]     ch1_rd_data,
  output logic                ch1_dw_valid,
  input  logic                ch1_dw_ready,
  output logic [DW_W-1:0]     ch1_dw_data,
  input  logic                ch1_dir_valid,
  output logic                ch1_dir_ready,
  input  logic [DIR_W-1:0]    ch1_dir_data,
  output logic                ch2_rd_valid,
  input  logic                ch2_rd_ready,
  output logic [RD_W-1:0]     ch2_rd_data,
  output logic                ch2_dw_valid,
  input  logic                ch2_dw_ready,
  output logic [DW_W-1:0]     ch2_dw_data,
  input  logic                ch2_dir_valid,
  output logic                ch2_dir_ready,
  input  logic [DIR_W-1:0]    ch2_dir_data,
  output logic                ch3_rd_valid,
  input  logic                ch3_rd_ready,
  output logic [RD_W-1:0]     ch3_rd_data,
  output logic                ch3_dw_valid,
  input  logic                ch3_dw_ready,
  output logic [DW_W-1:0]     ch3_dw_data,
  input  logic                ch3_dir_valid,
  output logic                ch3_dir_ready,
  input  logic [DIR_W-1:0]    ch3_dir_data,
  output logic                link_snp_valid,
  output logic [SNP_W-1:0]    link_snp_data,
  input  logic                link_snp_credit,
  input  logic                link_rsp_valid,
  input  logic [RSP_W-1:0]    link_rsp_data,
  output logic                link_rsp_credit,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  logic                        core_rst_n;
  logic [3:0]                  slice_rst_n;
  logic                        link_rst_n;
  logic                        counter_rst_n;
  logic                        ahb_rst_n;
  logic                        hresetn_clk_sync;
  logic [1:0]                  hresetn_clk_stage;
  logic                        clk_cross_rst_n;
  logic                        controller_rst_hclk_sync;
  logic [1:0]                  controller_rst_hclk_stage;
  logic                        controller_ready;
  logic                        controller_running_sync;
  logic [1:0]                  controller_running_stage;
  logic                        controller_running;
  logic                        hclk_cross_rst_n;
  logic [3:0]                  slice_req_valid;
  logic [REQ_W-1:0]            west_req_data;
  logic [REQ_W-1:0]            east_req_data;
  logic [3:0]                  slice_req_credit;
  logic [3:0]                  slice_rsp_valid;
  logic [SLICE_RSP_W-1:0]      slice_rsp_data;
  logic [3:0]                  slice_rsp_credit;
  logic [3:0]                  slice_snp_valid;
  logic [3:0]                  slice_snp_ready;
  logic [3:0][RECORD_W-1:0]    slice_snp_data;
  logic [3:0]                  slice_cpl_valid;
  logic [3:0]                  slice_cpl_ready;
  logic [3:0]                  slice_cpl_sent;
  logic [RTAG_W-1:0]           slice_cpl_sent_tag;
  logic [3:0][SLICE_CPL_W-1:0] slice_cpl_data;
  logic                        ctl_predict_enable;
  logic [3:0]                  ecc_inject_valid;
  logic                        ecc_inject_double;
  logic [5:0]                  ecc_inject_bit;
  logic [3:0]                  evt_predicted;
  logic [3:0]                  evt_replay;
  logic [3:0]                  evt_reissue;
  logic [3:0]                  evt_ecc_corrected;
  logic [3:0]                  evt_ecc_uncorrectable;
  logic [3:0]                  evt_ecc_injected;
  logic [3:0]                  dw_valid;
  logic [3:0]                  dw_ready;
  logic                        request_accepted;
  logic                        snoop_sent;
  logic [7:0][31:0]            counter_value;
  logic                        control_valid;
  logic                        control_ready;
  logic                        control_predict_enable;
  logic                        control_inject;
  logic                        control_double;
  logic [1:0]                  control_slice;
  logic [5:0]                  control_bit;
  logic                        count_valid;
  logic                        count_ready;
  logic [2:0]                  count_index;
  logic                        count_data_valid;
  logic [31:0]                 count_data;
  logic                        injected_valid;
  logic [1:0]                  injected_slice;
  logic [3:0]                  slice_rd_valid;
  logic [3:0]                  slice_dw_valid;
  logic [3:0]                  slice_dir_ready;
  logic                        tracker_snp_valid;
  logic                        tracker_rsp_credit;

  // CONTROLLER RESET
  // The slices, the link port registers and the counters leave reset one cycle after the top core,
  // each behind a register of its own, so no one register drives the reset across the strip.
  dcp_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  // Synthesis merges registers with the same input. The keep attribute holds the slice, link and
  // counter copies apart, but the four slice bits still become one register, which the place stage
  // splits again.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
    link_rst_n <= core_rst_n;
    counter_rst_n <= core_rst_n;
  end

  // FABRIC RESET
  dcp_reset_sync u_reset_sync_hclk (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .rst_n      (ahb_rst_n)
  );

  // RESETS ACROSS THE DOMAINS
  // The hclk half of every handshake is released only after the clk half, because the clear of the clk
  // half is itself passed back to hclk. A value sent on release then always finds the receiver running.
  dcp_reset_sync u_reset_sync_hresetn_clk (
    .clk        (clk),
    .async_rst_n(hresetn),
    .rst_n      (hresetn_clk_sync)
  );

  always_ff @(posedge clk) begin
    hresetn_clk_stage <= {hresetn_clk_stage[0], hresetn_clk_sync};
    clk_cross_rst_n <= core_rst_n & hresetn_clk_stage[1];
  end

  dcp_reset_sync u_reset_sync_controller_hclk (
    .clk        (hclk),
    .async_rst_n(clk_cross_rst_n),
    .rst_n      (controller_rst_hclk_sync)
  );

  always_ff @(posedge hclk) begin
    controller_rst_hclk_stage <= {controller_rst_hclk_stage[0], controller_rst_hclk_sync};
  end

  assign controller_ready = controller_rst_hclk_stage[1];
  assign hclk_cross_rst_n = ahb_rst_n & controller_ready;

  // The slave refuses controller registers only during the controller reset, so it takes that reset
  // alone through its own synchronizer. The combined clear above also follows hresetn and only holds
  // the handshakes, which a counter read after hresetn waits for.
  dcp_reset_sync u_reset_sync_running_hclk (
    .clk        (hclk),
    .async_rst_n(rst_n),
    .rst_n      (controller_running_sync)
  );

  always_ff @(posedge hclk) begin
    controller_running_stage <= {controller_running_stage[0], controller_running_sync};
  end

  assign controller_running = controller_running_stage[1];

  // DISTRIBUTOR
  dcp_distributor u_distributor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_remote_ready(mesh_req_remote_ready),
    .mesh_req_data   (mesh_req_data),
    .slice_req_valid (slice_req_valid),
    .west_req_data   (west_req_data),
    .east_req_data   (east_req_data),
    .slice_req_credit(slice_req_credit),
    .request_accepted(request_accepted)
  );

  // SNOOP TRACKER
  dcp_snoop_tracker u_snoop_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_rst_n     (link_rst_n),
    .snp_valid      (slice_snp_valid),
    .snp_ready      (slice_snp_ready),
    .snp_data       (slice_snp_data),
    .rsp_valid      (slice_rsp_valid),
    .rsp_data       (slice_rsp_data),
    .rsp_credit     (slice_rsp_credit),
    .link_snp_valid (tracker_snp_valid),
    .link_snp_data  (link_snp_data),
    .link_snp_credit(link_snp_credit),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_data  (link_rsp_data),
    .link_rsp_credit(tracker_rsp_credit),
    .snoop_sent     (snoop_sent)
  );

  // COMPLETION ARBITER
  dcp_completion_arbiter u_completion_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cpl_valid     (slice_cpl_valid),
    .cpl_ready     (slice_cpl_ready),
    .cpl_data      (slice_cpl_data),
    .mesh_cpl_valid(mesh_cpl_valid),
    .mesh_cpl_ready(mesh_cpl_ready),
    .mesh_cpl_data (mesh_cpl_data),
    .cpl_sent      (slice_cpl_sent),
    .cpl_sent_tag  (slice_cpl_sent_tag)
  );

  // COUNTERS
  assign dw_valid = {ch3_dw_valid, ch2_dw_valid, ch1_dw_valid, ch0_dw_valid};
  assign dw_ready = {ch3_dw_ready, ch2_dw_ready, ch1_dw_ready, ch0_dw_ready};

  dcp_counters u_counters (
    .clk                  (clk),
    .rst_n                (counter_rst_n),
    .request_accepted     (request_accepted),
    .snoop_sent           (snoop_sent),
    .evt_predicted        (evt_predicted),
    .evt_replay           (evt_replay),
    .evt_reissue          (evt_reissue),
    .evt_ecc_corrected    (evt_ecc_corrected),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable),
    .dw_valid             (dw_valid),
    .dw_ready             (dw_ready),
    .counter_value        (counter_value)
  );

  // AHB SLAVE
  dcp_ahb_slave u_ahb_slave (
    .hclk                  (hclk),
    .rst_n                 (ahb_rst_n),
    .cross_rst_n           (hclk_cross_rst_n),
    .controller_running    (controller_running),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .control_valid         (control_valid),
    .control_ready         (control_ready),
    .control_predict_enable(control_predict_enable),
    .control_inject        (control_inject),
    .control_double        (control_double),
    .control_slice         (control_slice),
    .control_bit           (control_bit),
    .count_valid           (count_valid),
    .count_ready           (count_ready),
    .count_index           (count_index),
    .count_data_valid      (count_data_valid),
    .count_data            (count_data),
    .injected_valid        (injected_valid),
    .injected_slice        (injected_slice)
  );

  // CONTROLLER-DOMAIN REGISTERS
  dcp_registers u_registers (
    .hclk                  (hclk),
    .hclk_cross_rst_n      (hclk_cross_rst_n),
    .control_valid         (control_valid),
    .control_ready         (control_ready),
    .control_predict_enable(control_predict_enable),
    .control_inject        (control_inject),
    .control_double        (control_double),
    .control_slice         (control_slice),
    .control_bit           (control_bit),
    .count_valid           (count_valid),
    .count_ready           (count_ready),
    .count_index           (count_index),
    .count_data_valid      (count_data_valid),
    .count_data            (count_data),
    .injected_valid        (injected_valid),
    .injected_slice        (injected_slice),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .clk_cross_rst_n       (clk_cross_rst_n),
    .counter_value         (counter_value),
    .evt_ecc_injected      (evt_ecc_injected),
    .ctl_predict_enable    (ctl_predict_enable),
    .ecc_inject_valid      (ecc_inject_valid),
    .ecc_inject_double     (ecc_inject_double),
    .ecc_inject_bit        (ecc_inject_bit)
  );

  // CHANNEL PORT GATING
  // A slice clears its channel outputs one edge after the top core, because its reset passes the
  // fan-out register. The same register gates them, so they fall on the first clk edge after rst_n
  // does, as the top core's own outputs do, and are released with the slice.
  assign ch0_rd_valid = slice_rd_valid[0] & slice_rst_n[0];
  assign ch1_rd_valid = slice_rd_valid[1] & slice_rst_n[1];
  assign ch2_rd_valid = slice_rd_valid[2] & slice_rst_n[2];
  assign ch3_rd_valid = slice_rd_valid[3] & slice_rst_n[3];
  assign ch0_dw_valid = slice_dw_valid[0] & slice_rst_n[0];
  assign ch1_dw_valid = slice_dw_valid[1] & slice_rst_n[1];
  assign ch2_dw_valid = slice_dw_valid[2] & slice_rst_n[2];
  assign ch3_dw_valid = slice_dw_valid[3] & slice_rst_n[3];
  assign ch0_dir_ready = slice_dir_ready[0] & slice_rst_n[0];
  assign ch1_dir_ready = slice_dir_ready[1] & slice_rst_n[1];
  assign ch2_dir_ready = slice_dir_ready[2] & slice_rst_n[2];
  assign ch3_dir_ready = slice_dir_ready[3] & slice_rst_n[3];

  // LINK PORT GATING
  // The link port registers also clear one edge late, behind link_rst_n, and are gated by it in the
  // same way.
  assign link_snp_valid = tracker_snp_valid & link_rst_n;
  assign link_rsp_credit = tracker_rsp_credit & link_rst_n;

  // SLICES
  // Chains 0 to 15 run through the slices. Chain 16 passes straight through until the top's own
  // registers are stitched after placement.
  assign scan_out[16] = scan_in[16];

  dcp_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .req_valid            (slice_req_valid[0]),
    .req_data             (west_req_data),
    .req_credit           (slice_req_credit[0]),
    .rsp_valid            (slice_rsp_valid[0]),
    .rsp_data             (slice_rsp_data),
    .rsp_credit           (slice_rsp_credit[0]),
    .snp_valid            (slice_snp_valid[0]),
    .snp_ready            (slice_snp_ready[0]),
    .snp_data             (slice_snp_data[0]),
    .cpl_valid            (slice_cpl_valid[0]),
    .cpl_ready            (slice_cpl_ready[0]),
    .cpl_data             (slice_cpl_data[0]),
    .cpl_sent             (slice_cpl_sent[0]),
    .cpl_sent_tag         (slice_cpl_sent_tag),
    .rd_valid             (slice_rd_valid[0]),
    .rd_ready             (ch0_rd_ready),
    .rd_data              (ch0_rd_data),
    .dw_valid             (slice_dw_valid[0]),
    .dw_ready             (ch0_dw_ready),
    .dw_data              (ch0_dw_data),
    .dir_valid            (ch0_dir_valid),
    .dir_ready            (slice_dir_ready[0]),
    .dir_data             (ch0_dir_data),
    .ctl_predict_enable   (ctl_predict_enable),
    .ecc_inject_valid     (ecc_inject_valid[0]),
    .ecc_inject_double    (ecc_inject_double),
    .ecc_inject_bit       (ecc_inject_bit),
    .evt_predicted        (evt_predicted[0]),
    .evt_replay           (evt_replay[0]),
    .evt_reissue          (evt_reissue[0]),
    .evt_ecc_corrected    (evt_ecc_corrected[0]),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable[0]),
    .evt_ecc_injected     (evt_ecc_injected[0])
  );

  dcp_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .req_valid            (slice_req_valid[1]),
    .req_data             (west_req_data),
    .req_credit           (slice_req_credit[1]),
    .rsp_valid            (slice_rsp_valid[1]),
    .rsp_data             (slice_rsp_data),
    .rsp_credit           (slice_rsp_credit[1]),
    .snp_valid            (slice_snp_valid[1]),
    .snp_ready            (slice_snp_ready[1]),
    .snp_data             (slice_snp_data[1]),
    .cpl_valid            (slice_cpl_valid[1]),
    .cpl_ready            (slice_cpl_ready[1]),
    .cpl_data             (slice_cpl_data[1]),
    .cpl_sent             (slice_cpl_sent[1]),
    .cpl_sent_tag         (slice_cpl_sent_tag),
    .rd_valid             (slice_rd_valid[1]),
    .rd_ready             (ch1_rd_ready),
    .rd_data              (ch1_rd_data),
    .dw_valid             (slice_dw_valid[1]),
    .dw_ready             (ch1_dw_ready),
    .dw_data              (ch1_dw_data),
    .dir_valid            (ch1_dir_valid),
    .dir_ready            (slice_dir_ready[1]),
    .dir_data             (ch1_dir_data),
    .ctl_predict_enable   (ctl_predict_enable),
    .ecc_inject_valid     (ecc_inject_valid[1]),
    .ecc_inject_double    (ecc_inject_double),
    .ecc_inject_bit       (ecc_inject_bit),
    .evt_predicted        (evt_predicted[1]),
    .evt_replay           (evt_replay[1]),
    .evt_reissue          (evt_reissue[1]),
    .evt_ecc_corrected    (evt_ecc_corrected[1]),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable[1]),
    .evt_ecc_injected     (evt_ecc_injected[1])
  );

  dcp_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .req_valid            (slice_req_valid[2]),
    .req_data             (east_req_data),
    .req_credit           (slice_req_credit[2]),
    .rsp_valid            (slice_rsp_valid[2]),
    .rsp_data             (slice_rsp_data),
    .rsp_credit           (slice_rsp_credit[2]),
    .snp_valid            (slice_snp_valid[2]),
    .snp_ready            (slice_snp_ready[2]),
    .snp_data             (slice_snp_data[2]),
    .cpl_valid            (slice_cpl_valid[2]),
    .cpl_ready            (slice_cpl_ready[2]),
    .cpl_data             (slice_cpl_data[2]),
    .cpl_sent             (slice_cpl_sent[2]),
    .cpl_sent_tag         (slice_cpl_sent_tag),
    .rd_valid             (slice_rd_valid[2]),
    .rd_ready             (ch2_rd_ready),
    .rd_data              (ch2_rd_data),
    .dw_valid             (slice_dw_valid[2]),
    .dw_ready             (ch2_dw_ready),
    .dw_data              (ch2_dw_data),
    .dir_valid            (ch2_dir_valid),
    .dir_ready            (slice_dir_ready[2]),
    .dir_data             (ch2_dir_data),
    .ctl_predict_enable   (ctl_predict_enable),
    .ecc_inject_valid     (ecc_inject_valid[2]),
    .ecc_inject_double    (ecc_inject_double),
    .ecc_inject_bit       (ecc_inject_bit),
    .evt_predicted        (evt_predicted[2]),
    .evt_replay           (evt_replay[2]),
    .evt_reissue          (evt_reissue[2]),
    .evt_ecc_corrected    (evt_ecc_corrected[2]),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable[2]),
    .evt_ecc_injected     (evt_ecc_injected[2])
  );

  dcp_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .req_valid            (slice_req_valid[3]),
    .req_data             (east_req_data),
    .req_credit           (slice_req_credit[3]),
    .rsp_valid            (slice_rsp_valid[3]),
    .rsp_data             (slice_rsp_data),
    .rsp_credit           (slice_rsp_credit[3]),
    .snp_valid            (slice_snp_valid[3]),
    .snp_ready            (slice_snp_ready[3]),
    .snp_data             (slice_snp_data[3]),
    .cpl_valid            (slice_cpl_valid[3]),
    .cpl_ready            (slice_cpl_ready[3]),
    .cpl_data             (slice_cpl_data[3]),
    .cpl_sent             (slice_cpl_sent[3]),
    .cpl_sent_tag         (slice_cpl_sent_tag),
    .rd_valid             (slice_rd_valid[3]),
    .rd_ready             (ch3_rd_ready),
    .rd_data              (ch3_rd_data),
    .dw_valid             (slice_dw_valid[3]),
    .dw_ready             (ch3_dw_ready),
    .dw_data              (ch3_dw_data),
    .dir_valid            (ch3_dir_valid),
    .dir_ready            (slice_dir_ready[3]),
    .dir_data             (ch3_dir_data),
    .ctl_predict_enable   (ctl_predict_enable),
    .ecc_inject_valid     (ecc_inject_valid[3]),
    .ecc_inject_double    (ecc_inject_double),
    .ecc_inject_bit       (ecc_inject_bit),
    .evt_predicted        (evt_predicted[3]),
    .evt_replay           (evt_replay[3]),
    .evt_reissue          (evt_reissue[3]),
    .evt_ecc_corrected    (evt_ecc_corrected[3]),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable[3]),
    .evt_ecc_injected     (evt_ecc_injected[3])
  );

endmodule
