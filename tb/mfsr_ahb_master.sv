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

  // Signals that the slave ignores, held for every later transfer. A
  // transfer's own size argument still sets hsize.
  function automatic void attributes(bit [2:0] size, bit [2:0] burst, bit [3:0] prot, bit lock);
    hsize     = size;
    hburst    = burst;
    hprot     = prot;
    hmastlock = lock;
  endfunction

  // One single transfer, started by a caller that has just passed a rising
  // edge, so that the address phase falls in the cycle after that edge.
  // Signals are driven a little after the rising edge and sampled at the
  // falling one, to stay clear of the order in which processes wake.
  // OKAY takes one data-phase cycle. ERROR takes two, the first with
  // hreadyout 0, and reads 0 in both.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input bit [2:0] size, output bit [31:0] read_data, input bit error = 0);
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
    if (error) begin
      check_cycle(address, 0, 1, 1);
      @(posedge clk);
      @(negedge clk);
    end
    check_cycle(address, 1, error, error);
    read_data = hrdata;
    @(posedge clk);
  endtask

  function automatic void check_cycle(bit [11:0] address, bit ready, bit response, bit zero);
    if (hreadyout !== ready || hresp !== response || (zero && hrdata !== 32'h0)) begin
      $display("MISS AHB hreadyout %b hresp %b hrdata %h at address %h, expected %b %b", hreadyout,
               hresp, hrdata, address, ready, response);
      errors++;
    end
  endfunction

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2,
                       input bit error = 0);
    bit [31:0] unused;
    @(posedge clk);
    transfer(1, address, data, size, unused, error);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, input bit error = 0);
    @(posedge clk);
    transfer(0, address, 32'd0, 3'd2, data, error);
  endtask

  task automatic write_now(input bit [11:0] address, input bit [31:0] data, input bit error = 0);
    bit [31:0] unused;
    transfer(1, address, data, 3'd2, unused, error);
  endtask

  task automatic read_now(input bit [11:0] address, output bit [31:0] data, input bit error = 0);
    transfer(0, address, 32'd0, 3'd2, data, error);
  endtask

  // One cycle of a pipelined sequence, from a caller that has just passed
  // a rising edge. The address and control start the next transfer, and
  // hwdata belongs to the transfer in its data phase.
  task automatic drive(input bit select, input bit [1:0] trans, input bit write,
                       input bit [11:0] address, input bit [31:0] data, output logic ready,
                       output logic response, output logic [31:0] read_data);
    #0.2;
    hsel   = select;
    htrans = trans;
    hwrite = write;
    haddr  = address;
    hwdata = data;
    @(negedge clk);
    ready     = hreadyout;
    response  = hresp;
    read_data = hrdata;
    @(posedge clk);
  endtask

endmodule
