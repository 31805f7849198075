// ------------------------------------------------------------------
// mfsr_reset_x_tb.sv : known control outputs after minimum resets
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_reset_x_tb;

  localparam bit [11:0] REG_LANE_EN = 12'h004;
  localparam bit [11:0] REG_STATUS  = 12'h00C;

  localparam int MERGE_RESET_CYCLES  = 64;
  localparam int FABRIC_RESET_CYCLES = 24;

  // ================================================================
  // Clocks
  // ================================================================
  logic merge_clk = 0;
  logic fabric_clk = 0;
  logic merge_rst_n = 0;
  logic fabric_rst_n = 0;

  always #0.476 merge_clk = ~merge_clk;

  initial begin
    #0.731;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // ================================================================
  // Design under test
  // ================================================================
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 0;
  logic [2:0]   s_axis_tdest = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [55:0]  scan_out;

  mfsr dut (
    .merge_clk     (merge_clk),
    .fabric_clk    (fabric_clk),
    .merge_rst_n   (merge_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
  );

  mfsr_ahb_master ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ================================================================
  // Unknown control outputs
  // ================================================================
  // Checked at both edges of both clocks once the first resets have
  // ended, through every later reset. m_axis_tready stays low, so a
  // held output flop without reset keeps its start value.
  bit    checking = 0;
  int    misses = 0;
  string phase = "start";

  function void check_outputs(string clock);
    logic [8:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, ahb_hreadyout, ahb_hresp,
                irq};
    if (checking && $isunknown(controls)) begin
      misses++;
      if (misses <= 10)
        $display("MISS %s: unknown control output at %s edge, tready %b tvalid %b tlast %b tdest %b hreadyout %b hresp %b irq %b at %0t",
                 phase, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest,
                 ahb_hreadyout, ahb_hresp, irq, $time);
    end
  endfunction

  always @(merge_clk)
    check_outputs("merge_clk");

  always @(fabric_clk)
    check_outputs("fabric_clk");

  // ================================================================
  // Resets
  // ================================================================
  // Asserted together and released once both minimum lengths have passed
  task automatic pulse_reset(bit merge, bit fabric);
    if (merge)
      merge_rst_n = 0;
    if (fabric)
      fabric_rst_n = 0;
    fork
      repeat (MERGE_RESET_CYCLES)
        @(posedge merge_clk);
      repeat (FABRIC_RESET_CYCLES)
        @(posedge fabric_clk);
    join
    #0.1;
    merge_rst_n  = 1;
    fabric_rst_n = 1;
  endtask

  task automatic wait_applied();
    bit [31:0] value;
    int        reads;
    reads = 0;
    ahb.read(REG_STATUS, value);
    while (value[1:0] !== 2'b11 && reads < 100) begin
      ahb.read(REG_STATUS, value);
      reads++;
    end
    if (value[1:0] !== 2'b11) begin
      misses++;
      $display("MISS %s: STATUS reads %h", phase, value);
    end
  endtask

  // Lane busy bits come from every lane's idle flag, so an unknown lane
  // state shows in STATUS.
  task automatic check_status(bit [5:0] lane_enable);
    bit [31:0] value;
    repeat (4)
      @(posedge fabric_clk);
    ahb.read(REG_STATUS, value);
    if ($isunknown(value) || value[13:8] != 6'h00) begin
      misses++;
      $display("MISS %s: STATUS reads %h with lanes %h", phase, value, lane_enable);
    end
  endtask

  task automatic settle(bit [5:0] lane_enable);
    repeat (300)
      @(posedge merge_clk);
    wait_applied();
    check_status(lane_enable);
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    phase = "power-up, lanes disabled";
    pulse_reset(1, 1);
    checking = 1;
    settle(6'h00);

    phase = "lanes enabled";
    ahb.write(REG_LANE_EN, 32'h3f);
    settle(6'h3f);

    phase = "merge reset, lanes enabled";
    pulse_reset(1, 0);
    settle(6'h3f);

    phase = "both resets, lanes enabled";
    ahb.write(REG_LANE_EN, 32'h3f);
    wait_applied();
    pulse_reset(1, 1);
    settle(6'h00);

    phase = "fabric reset, lanes enabled";
    ahb.write(REG_LANE_EN, 32'h3f);
    wait_applied();
    pulse_reset(0, 1);
    settle(6'h00);

    phase = "both resets, lanes disabled";
    pulse_reset(1, 1);
    settle(6'h00);

    phase = "lanes enabled after reset";
    ahb.write(REG_LANE_EN, 32'h3f);
    settle(6'h3f);

    if (misses == 0 && ahb.errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d misses", misses + ahb.errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("RESET X FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
