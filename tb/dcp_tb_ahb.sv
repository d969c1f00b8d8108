module dcp_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import dcp_tb_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_HUNG = -2;
  localparam int WAIT_LIMIT = 12;

  real drive_delay = 0.1;
  bit data_phase = 0;
  int reset_edges = 0;
  int transfers = 0;
  bit monitor_on = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
  end

  task automatic idle_bus();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 0;
    hsize = 3'd2;
    hburst = 0;
  endtask

  // PROTOCOL MONITOR
  // Outside a data phase the slave must show OKAY with HREADYOUT high, in reset too.
  always @(posedge hclk) begin
    if (!hresetn)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
    if (monitor_on && !data_phase && (hresetn || reset_edges >= 2) && (!hreadyout || hresp))
      fail($sformatf("AHB idle cycle shows hreadyout %0d hresp %0d with hresetn %0d", hreadyout, hresp, hresetn));
    if (monitor_on && !hresetn && reset_edges >= 2 && hrdata != 0)
      fail($sformatf("ahb_hrdata is %h while hresetn is low", hrdata));
  end

  // SINGLE TRANSFER
  task automatic transfer(input bit [11:0] address, input bit write, input bit [31:0] write_data,
                          input bit [2:0] size, input bit [2:0] burst, output bit [31:0] read_data,
                          output int response, output int waits);
    int count;
    bit error_first;
    read_data = 0;
    waits = 0;
    response = RESP_OKAY;
    error_first = 0;
    @(posedge hclk);
    #(drive_delay);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = burst;
    hprot = 4'b0011;

    // address phase
    count = 0;
    do begin
      @(posedge hclk);
      count++;
      if (!hresetn) begin
        #(drive_delay);
        idle_bus();
        response = RESP_ABORTED;
        return;
      end
    end while (!hreadyout && count < 64);
    if (!hreadyout) begin
      fail($sformatf("AHB address phase at %h never taken", address));
      response = RESP_HUNG;
      return;
    end
    transfers++;
    #(drive_delay);
    data_phase = 1;
    idle_bus();
    hwdata = write ? write_data : 32'h0;

    // data phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(drive_delay);
        data_phase = 0;
        response = RESP_ABORTED;
        return;
      end
      if (hreadyout) begin
        read_data = hrdata;
        response = hresp ? RESP_ERROR : RESP_OKAY;
        if (hresp && !error_first)
          fail($sformatf("AHB ERROR at %h without its first cycle", address));
        if (!hresp && error_first)
          fail($sformatf("AHB ERROR at %h ended as OKAY", address));
        break;
      end
      if (error_first)
        fail($sformatf("AHB ERROR at %h lasted more than two cycles", address));
      if (hresp)
        error_first = 1;
      waits++;
      if (waits > 40) begin
        fail($sformatf("AHB transfer at %h hangs with hreadyout low", address));
        response = RESP_HUNG;
        #(drive_delay);
        data_phase = 0;
        return;
      end
    end
    #(drive_delay);
    data_phase = 0;
    if (waits > WAIT_LIMIT)
      fail($sformatf("AHB transfer at %h waited %0d cycles", address, waits));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output int response);
    int waits;
    transfer(address, 0, 0, 3'd2, 3'd0, data, response, waits);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output int response);
    bit [31:0] unused;
    int waits;
    transfer(address, 1, data, 3'd2, 3'd0, unused, response, waits);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] data;
    int response;
    read(address, data, response);
    if (response != RESP_OKAY || data != value)
      fail($sformatf("AHB read of %s gave %h (response %0d), expected %h", name, data, response, value));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] value, input string name);
    int response;
    write(address, value, response);
    if (response != RESP_OKAY)
      fail($sformatf("AHB write of %s gave response %0d", name, response));
  endtask

  task automatic expect_error(input bit [11:0] address, input bit write, input bit [2:0] size, input string name);
    bit [31:0] data;
    int response;
    int waits;
    transfer(address, write, 32'h5A5A_0000, size, 3'd0, data, response, waits);
    if (response != RESP_ERROR)
      fail($sformatf("AHB %s gave response %0d, expected ERROR", name, response));
  endtask

  // ERROR at once, which the slave gives for controller registers while rst_n holds.
  task automatic expect_error_at_once(input bit [11:0] address, input bit write, input string name);
    bit [31:0] data;
    int response;
    int waits;
    transfer(address, write, 32'h0, 3'd2, 3'd0, data, response, waits);
    if (response != RESP_ERROR || waits != 1)
      fail($sformatf("AHB %s during rst_n gave response %0d after %0d waits, expected ERROR at once",
                     name, response, waits));
  endtask

  // INCR4 BURST OF READS
  task automatic burst_read(input bit [11:0] base, output bit [31:0] data[4], output int response[4]);
    int issued;
    int finished;
    int data_beat;
    bit address_active;
    int count;
    foreach (response[beat]) begin
      response[beat] = RESP_HUNG;
      data[beat] = 0;
    end
    @(posedge hclk);
    #(drive_delay);
    hsel = 1;
    haddr = base;
    htrans = 2'b10;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd3;
    hprot = 4'b0011;
    issued = 1;
    address_active = 1;
    data_beat = -1;
    finished = 0;
    count = 0;
    while (finished < 4 && count < 200) begin
      @(posedge hclk);
      count++;
      if (!hresetn)
        break;
      if (hreadyout) begin
        if (data_beat >= 0) begin
          data[data_beat] = hrdata;
          response[data_beat] = hresp ? RESP_ERROR : RESP_OKAY;
          finished++;
        end
        data_beat = address_active ? issued - 1 : -1;
        #(drive_delay);
        data_phase = data_beat >= 0;
        if (issued < 4) begin
          haddr = base + 12'(4 * issued);
          htrans = 2'b11;
          issued++;
          address_active = 1;
        end else begin
          idle_bus();
          address_active = 0;
        end
      end
    end
    #(drive_delay);
    data_phase = 0;
    if (finished < 4) begin
      idle_bus();
      fail($sformatf("AHB burst at %h finished %0d of 4 beats", base, finished));
    end
  endtask

endmodule
