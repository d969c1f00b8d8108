// Input register and queue in front of the issue stage for one slice input.
module dcp_slice_input_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HAS_READY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                 sampled_valid;
  logic                 sampled_ready;
  logic                 held_valid;
  logic [WIDTH-1:0]     held_data;
  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 storage_empty;
  logic                 storage_pop;
  logic                 storage_push;
  logic [DEPTH-1:0]     gated_clk;

  // INPUT REGISTER
  // The pin goes straight to a flop, and the ready that was shown with it is
  // kept beside it to qualify the word one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_ready <= 1'b0;
    end else begin
      sampled_valid <= in_valid;
      sampled_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= in_data;
  end

  assign held_valid = sampled_valid & (sampled_ready | !HAS_READY);

  // HEAD
  assign storage_empty = (count == '0);
  assign head_valid = storage_empty ? held_valid : 1'b1;
  assign head_data = storage_empty ? held_data : storage[read_pointer];

  // QUEUE
  assign storage_pop = pop & !storage_empty;
  assign storage_push = held_valid & !(pop & storage_empty);
  assign count_next = count + COUNT_W'(storage_push) - COUNT_W'(storage_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (storage_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (storage_push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] stored;

    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (storage_push && (write_pointer == POINTER_W'(entry))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[entry])
    );

    always_ff @(posedge gated_clk[entry]) begin
      stored <= held_data;
    end

    assign storage[entry] = stored;
  end

  // READY
  // Ready is registered and assumes a transfer in the current cycle, so a word
  // accepted now still finds room after the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (32'(count_next) + 32'(in_ready) + 1) <= DEPTH;
    end
  end

endmodule
