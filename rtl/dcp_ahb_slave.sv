// AHB-Lite slave with the fabric-clock registers of the predictor.
module dcp_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        cross_rst_n,          // low while either domain is in reset
  input  logic        controller_running,   // controller domain out of reset, as seen on hclk
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        control_valid,
  input  logic        control_ready,
  output logic        control_predict_enable,
  output logic        control_inject,
  output logic        control_double,
  output logic [1:0]  control_slice,
  output logic [5:0]  control_bit,
  output logic        count_valid,
  input  logic        count_ready,
  output logic [2:0]  count_index,
  input  logic        count_data_valid,
  input  logic [31:0] count_data,
  input  logic        injected_valid,
  input  logic [1:0]  injected_slice
);

  localparam logic [31:0] ID_VALUE = 32'h4443_5001;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h004;
  localparam logic [9:0] WORD_LAST_COUNTER = 10'h00B;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COUNT,
    ERROR
  } state_t;

  state_t      state;
  logic        transfer;
  logic [9:0]  address_word;
  logic        address_counter;
  logic        address_read_only;
  logic        address_error;
  logic [9:0]  word;
  logic        write;
  logic        count_requested;
  logic        predict_enable;
  logic        inject_arm;
  logic        inject_double;
  logic [1:0]  inject_slice;
  logic [5:0]  inject_bit;
  logic        control_dirty;
  logic        inject_pending;
  logic        controller_seen;
  logic        controller_lost;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_ecc_inject;

  // ADDRESS PHASE
  // Every burst beat is taken as a single transfer, and htrans[1] alone marks one.
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Errors are decided on the address phase, so an ERROR response starts in the first data cycle
  // without the wait state that other transfers take.
  assign address_word = ahb_haddr[11:2];
  assign address_counter = (address_word >= WORD_FIRST_COUNTER) && (address_word <= WORD_LAST_COUNTER);
  assign address_read_only = (address_word == WORD_ID) || (address_word == WORD_STATUS) || address_counter;
  assign address_error = (ahb_hsize != 3'b010)
                         || (ahb_haddr[1:0] != 2'b00)
                         || (address_word > WORD_LAST_COUNTER)
                         || (ahb_hwrite && address_read_only)
                         || (address_counter && !controller_running)
                         || (ahb_hwrite && (address_word == WORD_ECC_INJECT) && inject_arm);

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word <= address_word;
      write <= ahb_hwrite;
    end
  end

  // DECODE
  assign write_ctrl = (state == ACCESS) && write && (word == WORD_CTRL);
  assign write_ecc_inject = (state == ACCESS) && write && (word == WORD_ECC_INJECT);

  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'b0, predict_enable};
      WORD_ECC_INJECT: read_value = {22'b0, inject_bit, inject_slice, inject_double, inject_arm};
      default: read_value = {30'b0, inject_arm, !controller_running};
    endcase
  end

  // DATA PHASE
  // Every register transfer that is not refused takes one wait state, which lets the response outputs
  // come straight from registers. A counter read starts its handshake at once instead, because after
  // hresetn it must also wait for the handshakes to leave their clear within the 12 cycles allowed.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (transfer) begin
      if (address_error) begin
        state <= ERROR;
      end else if (address_counter) begin
        state <= COUNT;
      end else begin
        state <= ACCESS;
      end
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= address_error;
    end else begin
      case (state)
        ACCESS: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        COUNT: begin
          if (!controller_running) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (count_data_valid) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == ACCESS) && !write) begin
      ahb_hrdata <= read_value;
    end else if ((state == COUNT) && count_data_valid) begin
      ahb_hrdata <= count_data;
    end
  end

  // COUNTER READ REQUEST
  assign count_valid = (state == COUNT) && !count_requested;
  assign count_index = 3'(word - WORD_FIRST_COUNTER);

  always_ff @(posedge hclk) begin
    if (!rst_n || (state != COUNT)) begin
      count_requested <= 1'b0;
    end else if (count_ready) begin
      count_requested <= 1'b1;
    end
  end

  // CONTROL REGISTERS
  // The controller reset clears the arm, because the injection armed in the slice is lost with it.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      controller_seen <= 1'b0;
    end else begin
      controller_seen <= controller_running;
    end
  end

  assign controller_lost = controller_seen & !controller_running;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      predict_enable <= 1'b1;
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_slice <= 2'd0;
      inject_bit <= 6'd0;
    end else begin
      if (write_ctrl) begin
        predict_enable <= ahb_hwdata[0];
      end
      if (write_ecc_inject) begin
        inject_arm <= ahb_hwdata[0];
        inject_double <= ahb_hwdata[1];
        inject_slice <= ahb_hwdata[3:2];
        inject_bit <= ahb_hwdata[9:4];
      end else if (controller_lost || (injected_valid && (injected_slice == inject_slice))) begin
        inject_arm <= 1'b0;
      end
    end
  end

  // CONTROL TRANSFER
  // A clear of either domain marks every control value for sending again, with an arm written during
  // the clear.
  always_ff @(posedge hclk) begin
    if (!cross_rst_n) begin
      control_dirty <= 1'b1;
      inject_pending <= rst_n && (write_ecc_inject ? ahb_hwdata[0] : inject_arm);
    end else begin
      if (write_ctrl || (write_ecc_inject && ahb_hwdata[0])) begin
        control_dirty <= 1'b1;
      end else if (control_ready) begin
        control_dirty <= 1'b0;
      end
      if (write_ecc_inject && ahb_hwdata[0]) begin
        inject_pending <= 1'b1;
      end else if (control_ready && control_dirty) begin
        inject_pending <= 1'b0;
      end
    end
  end

  assign control_valid = control_dirty;
  assign control_predict_enable = predict_enable;
  assign control_inject = inject_pending;
  assign control_double = inject_double;
  assign control_slice = inject_slice;
  assign control_bit = inject_bit;

endmodule
