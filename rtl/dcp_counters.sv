// Event counters of the controller clock domain.
module dcp_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_accepted,
  input  logic            snoop_sent,
  input  logic [3:0]      evt_predicted,
  input  logic [3:0]      evt_replay,
  input  logic [3:0]      evt_reissue,
  input  logic [3:0]      evt_ecc_corrected,
  input  logic [3:0]      evt_ecc_uncorrectable,
  input  logic [3:0]      dw_valid,
  input  logic [3:0]      dw_ready,
  output logic [7:0][31:0] counter_value
);

  // Index order follows the register offsets from CNT_REQUESTS
  localparam int REQUESTS = 0;
  localparam int PREDICTED = 1;
  localparam int REPLAYS = 2;
  localparam int REISSUES = 3;
  localparam int SNOOPS = 4;
  localparam int ECC_CORRECTED = 5;
  localparam int ECC_UNCORRECTABLE = 6;
  localparam int DIR_WRITES = 7;

  logic [3:0]  event_pulse [8];
  logic [2:0]  increment [8];
  logic [31:0] count [8];

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        event_pulse[index] <= 4'b0;
      end
    end else begin
      event_pulse[REQUESTS] <= {3'b0, request_accepted};
      event_pulse[PREDICTED] <= evt_predicted;
      event_pulse[REPLAYS] <= evt_replay;
      event_pulse[REISSUES] <= evt_reissue;
      event_pulse[SNOOPS] <= {3'b0, snoop_sent};
      event_pulse[ECC_CORRECTED] <= evt_ecc_corrected;
      event_pulse[ECC_UNCORRECTABLE] <= evt_ecc_uncorrectable;
      event_pulse[DIR_WRITES] <= dw_valid & dw_ready;
    end
  end

  // COUNTERS
  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      increment[index] = ones(event_pulse[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        count[index] <= 32'd0;
      end else begin
        count[index] <= count[index] + 32'(increment[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      counter_value[index] = count[index];
    end
  end

endmodule
