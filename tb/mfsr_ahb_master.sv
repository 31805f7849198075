// ------------------------------------------------------------------
// mfsr_ahb_master.sv : AHB-Lite master for register access
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int errors = 0;

  initial begin
    hsel      = 0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 0;
    hsize     = 3'd2;
    hburst    = 3'd0;
    hprot     = 4'b0011;
    hmastlock = 0;
    hwdata    = '0;
  end

  // One single transfer, started by a caller that has just passed a rising
  // edge, so that the address phase falls in the cycle after that edge.
  // Signals are driven a little after the rising edge and sampled at the
  // falling one, to stay clear of the order in which processes wake.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input bit [2:0] size, output bit [31:0] read_data);
    #0.2;
    hsel   = 1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(negedge clk);
    while (!hreadyout) begin
      @(posedge clk);
      @(negedge clk);
    end
    @(posedge clk);
    #0.2;
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? data : 32'hdead_beef;
    @(negedge clk);
    while (!hreadyout) begin
      @(posedge clk);
      @(negedge clk);
    end
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      $display("MISS AHB response %b at address %h", hresp, address);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2);
    bit [31:0] unused;
    @(posedge clk);
    transfer(1, address, data, size, unused);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    @(posedge clk);
    transfer(0, address, 32'd0, 3'd2, data);
  endtask

  task automatic write_now(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    transfer(1, address, data, 3'd2, unused);
  endtask

  task automatic read_now(input bit [11:0] address, output bit [31:0] data);
    transfer(0, address, 32'd0, 3'd2, data);
  endtask

endmodule
