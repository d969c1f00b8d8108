// Controller-domain side of the registers and the handshakes that join it to the AHB slave.
module dcp_registers (
  input  logic             hclk,
  input  logic             hclk_cross_rst_n,
  input  logic             control_valid,
  output logic             control_ready,
  input  logic             control_predict_enable,
  input  logic             control_inject,
  input  logic             control_double,
  input  logic [1:0]       control_slice,
  input  logic [5:0]       control_bit,
  input  logic             count_valid,
  output logic             count_ready,
  input  logic [2:0]       count_index,
  output logic             count_data_valid,
  output logic [31:0]      count_data,
  output logic             injected_valid,
  output logic [1:0]       injected_slice,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_cross_rst_n,
  input  logic [7:0][31:0] counter_value,
  input  logic [3:0]       evt_ecc_injected,
  output logic             ctl_predict_enable,
  output logic [3:0]       ecc_inject_valid,
  output logic             ecc_inject_double,
  output logic [5:0]       ecc_inject_bit
);

  logic [10:0] control_word;
  logic        control_arrived;
  logic [10:0] control_arrived_word;
  logic        inject_arrived;
  logic [1:0]  inject_arrived_slice;
  logic        count_arrived;
  logic [2:0]  count_arrived_index;
  logic        count_pending;
  logic        count_send_ready;
  logic [3:0]  injected_event;
  logic        injection_armed;
  logic [1:0]  injection_slice;
  logic        report_pending;
  logic        report_ready;

  // CONTROL CROSSING
  assign control_word = {control_bit, control_slice, control_double, control_inject, control_predict_enable};

  dcp_handshake #(
    .WIDTH(11)
  ) u_control (
    .src_clk  (hclk),
    .src_rst_n(hclk_cross_rst_n),
    .src_valid(control_valid),
    .src_ready(control_ready),
    .src_data (control_word),
    .dst_clk  (clk),
    .dst_rst_n(clk_cross_rst_n),
    .dst_valid(control_arrived),
    .dst_data (control_arrived_word)
  );

  assign inject_arrived = control_arrived && control_arrived_word[1];
  assign inject_arrived_slice = control_arrived_word[4:3];

  // CONTROL COPIES
  // An hclk reset alone leaves the copy as it is until the control values are sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_predict_enable <= 1'b1;
    end else if (control_arrived) begin
      ctl_predict_enable <= control_arrived_word[0];
    end
  end

  // ECC INJECTION
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!clk_cross_rst_n) begin
        ecc_inject_valid[slice] <= 1'b0;
      end else begin
        ecc_inject_valid[slice] <= inject_arrived && (inject_arrived_slice == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_double <= 1'b0;
      ecc_inject_bit <= 6'd0;
    end else if (inject_arrived) begin
      ecc_inject_double <= control_arrived_word[2];
      ecc_inject_bit <= control_arrived_word[10:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injected_event <= 4'b0;
    end else begin
      injected_event <= evt_ecc_injected;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_cross_rst_n) begin
      injection_armed <= 1'b0;
      injection_slice <= 2'd0;
      report_pending <= 1'b0;
    end else begin
      if (inject_arrived) begin
        injection_armed <= 1'b1;
        injection_slice <= inject_arrived_slice;
      end else if (injection_armed && injected_event[injection_slice]) begin
        injection_armed <= 1'b0;
      end
      if (injection_armed && injected_event[injection_slice]) begin
        report_pending <= 1'b1;
      end else if (report_ready) begin
        report_pending <= 1'b0;
      end
    end
  end

  dcp_handshake #(
    .WIDTH(2)
  ) u_injected (
    .src_clk  (clk),
    .src_rst_n(clk_cross_rst_n),
    .src_valid(report_pending),
    .src_ready(report_ready),
    .src_data (injection_slice),
    .dst_clk  (hclk),
    .dst_rst_n(hclk_cross_rst_n),
    .dst_valid(injected_valid),
    .dst_data (injected_slice)
  );

  // COUNTER READ
  dcp_handshake #(
    .WIDTH(3)
  ) u_count_request (
    .src_clk  (hclk),
    .src_rst_n(hclk_cross_rst_n),
    .src_valid(count_valid),
    .src_ready(count_ready),
    .src_data (count_index),
    .dst_clk  (clk),
    .dst_rst_n(clk_cross_rst_n),
    .dst_valid(count_arrived),
    .dst_data (count_arrived_index)
  );

  always_ff @(posedge clk) begin
    if (!clk_cross_rst_n) begin
      count_pending <= 1'b0;
    end else if (count_arrived) begin
      count_pending <= 1'b1;
    end else if (count_send_ready) begin
      count_pending <= 1'b0;
    end
  end

  dcp_handshake #(
    .WIDTH(32)
  ) u_count_data (
    .src_clk  (clk),
    .src_rst_n(clk_cross_rst_n),
    .src_valid(count_pending),
    .src_ready(count_send_ready),
    .src_data (counter_value[count_arrived_index]),
    .dst_clk  (hclk),
    .dst_rst_n(hclk_cross_rst_n),
    .dst_valid(count_data_valid),
    .dst_data (count_data)
  );

endmodule
