// Output queue behind the decide stage with a registered output.
module dcp_slice_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic                 storage_empty;
  logic                 load;
  logic                 take_storage;
  logic                 storage_push;
  logic [DEPTH-1:0]     gated_clk;

  // SOURCE
  // A push goes straight to the output register when nothing is queued ahead
  // of it, which keeps the hit read at one cycle after decide.
  assign storage_empty = (count == '0);
  assign load = (!out_valid | out_ready) & (!storage_empty | push_valid);
  assign take_storage = load & !storage_empty;
  assign storage_push = push_valid & !(load & storage_empty);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= storage_empty ? push_data : storage[read_pointer];
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (take_storage) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (storage_push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_W'(storage_push) - COUNT_W'(take_storage);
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
      stored <= push_data;
    end

    assign storage[entry] = stored;
  end

endmodule
