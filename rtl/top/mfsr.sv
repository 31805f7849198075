// ------------------------------------------------------------------
// mfsr.sv : Windsock-MFSR merger top
// ------------------------------------------------------------------

module mfsr (
  // clocks and resets
  input  logic         merge_clk,
  input  logic         merge_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [1:0]   s_axis_tuser,

  // output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,

  // registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic merge_reset_n;
  logic fabric_reset_n;
  logic merge_alive;
  logic fabric_alive;

  mfsr_reset_sync u_merge_reset_sync (
    .clk       (merge_clk),
    .rst_n_in  (merge_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (merge_reset_n)
  );

  mfsr_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_reset_n)
  );

  mfsr_sync #(.WIDTH(1)) u_merge_reset_to_fabric (
    .clk (fabric_clk),
    .d   (merge_reset_n),
    .q   (merge_alive)
  );

  mfsr_sync #(.WIDTH(1)) u_fabric_reset_to_merge (
    .clk (merge_clk),
    .d   (fabric_reset_n),
    .q   (fabric_alive)
  );

  // ---------------------------------------------------------------
  // Lane wiring
  // ---------------------------------------------------------------
  logic [5:0]   lane_clk;
  logic [5:0]   lane_reset_n;
  logic [5:0]   gate_enable;
  logic [5:0]   gate_enable_copy;
  logic [5:0]   lane_busy;
  logic [5:0]   lane_in_valid;
  logic [5:0]   lane_in_ready;
  logic [11:0]  lane_in_kind;
  logic [5:0]   lane_in_last;
  logic [383:0] lane_in_data;
  logic [5:0]   lane_out_valid;
  logic [5:0]   lane_out_ready;
  logic [5:0]   lane_out_last;
  logic [791:0] lane_out_data;
  logic [5:0]   lane_idle;
  logic [5:0]   lane_order_error;
  logic [5:0]   lane_header_error;
  logic [5:0]   lane_framing_error;
  logic [47:0]  lane_scan_out;
  logic [1:0]   cfa;
  logic [5:0]   lane_enable;
  logic         image_valid;

  // ---------------------------------------------------------------
  // Error and counter events
  // ---------------------------------------------------------------
  logic         error_dest;
  logic         error_disabled;
  logic         error_kind;
  logic         error_order;
  logic         error_header;
  logic         error_zero_weight;
  logic         error_framing;
  logic [5:0]   done_event;
  logic [5:0]   stall_event;

  // ---------------------------------------------------------------
  // Distributor
  // ---------------------------------------------------------------
  mfsr_distributor u_distributor (
    .clk                (merge_clk),
    .reset_n            (merge_reset_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tuser       (s_axis_tuser),
    .image_valid        (image_valid),
    .lane_enable        (lane_enable),
    .lane_reset_n       (lane_reset_n),
    .gate_enable        (gate_enable),
    .gate_enable_copy   (gate_enable_copy),
    .lane_busy          (lane_busy),
    .lane_in_valid      (lane_in_valid),
    .lane_in_ready      (lane_in_ready),
    .lane_in_kind       (lane_in_kind),
    .lane_in_last       (lane_in_last),
    .lane_in_data       (lane_in_data),
    .lane_idle          (lane_idle),
    .lane_order_error   (lane_order_error),
    .lane_header_error  (lane_header_error),
    .lane_framing_error (lane_framing_error),
    .error_dest         (error_dest),
    .error_disabled     (error_disabled),
    .error_kind         (error_kind),
    .error_order        (error_order),
    .error_header       (error_header),
    .error_framing      (error_framing)
  );

  // ---------------------------------------------------------------
  // Normalizer
  // ---------------------------------------------------------------
  mfsr_normalizer u_normalizer (
    .clk               (merge_clk),
    .reset_n           (merge_reset_n),
    .lane_out_valid    (lane_out_valid),
    .lane_out_ready    (lane_out_ready),
    .lane_out_last     (lane_out_last),
    .lane_out_data     (lane_out_data),
    .gate_enable_copy  (gate_enable_copy),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tdest      (m_axis_tdest),
    .error_zero_weight (error_zero_weight),
    .done_event        (done_event),
    .stall_event       (stall_event)
  );

  // ---------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------
  mfsr_regblock u_regblock (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (fabric_reset_n),
    .merge_alive       (merge_alive),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .merge_clk         (merge_clk),
    .merge_reset_n     (merge_reset_n),
    .fabric_alive      (fabric_alive),
    .error_dest        (error_dest),
    .error_disabled    (error_disabled),
    .error_kind        (error_kind),
    .error_order       (error_order),
    .error_header      (error_header),
    .error_zero_weight (error_zero_weight),
    .error_framing     (error_framing),
    .done_event        (done_event),
    .stall_event       (stall_event),
    .lane_busy         (lane_busy),
    .lane_enable       (lane_enable),
    .cfa               (cfa),
    .image_valid       (image_valid)
  );

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------
  // The lanes' chains pass straight to the pins, and the top's own
  // chains are stitched in layout in place of the tie.
  assign scan_out[47:0]  = lane_scan_out;
  assign scan_out[55:48] = 8'd0;

  mfsr_clock_gate u_lane_gate0 (
    .clk         (merge_clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  mfsr_lane u_lane0 (
    .merge_clk         (lane_clk[0]),
    .merge_rst_n       (lane_reset_n[0]),
    .in_valid          (lane_in_valid[0]),
    .in_ready          (lane_in_ready[0]),
    .in_kind           (lane_in_kind[1:0]),
    .in_last           (lane_in_last[0]),
    .in_data           (lane_in_data[63:0]),
    .out_valid         (lane_out_valid[0]),
    .out_ready         (lane_out_ready[0]),
    .out_last          (lane_out_last[0]),
    .out_data          (lane_out_data[131:0]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[0]),
    .sts_order_error   (lane_order_error[0]),
    .sts_header_error  (lane_header_error[0]),
    .sts_framing_error (lane_framing_error[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (lane_scan_out[7:0])
  );

  mfsr_clock_gate u_lane_gate1 (
    .clk         (merge_clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  mfsr_lane u_lane1 (
    .merge_clk         (lane_clk[1]),
    .merge_rst_n       (lane_reset_n[1]),
    .in_valid          (lane_in_valid[1]),
    .in_ready          (lane_in_ready[1]),
    .in_kind           (lane_in_kind[3:2]),
    .in_last           (lane_in_last[1]),
    .in_data           (lane_in_data[127:64]),
    .out_valid         (lane_out_valid[1]),
    .out_ready         (lane_out_ready[1]),
    .out_last          (lane_out_last[1]),
    .out_data          (lane_out_data[263:132]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[1]),
    .sts_order_error   (lane_order_error[1]),
    .sts_header_error  (lane_header_error[1]),
    .sts_framing_error (lane_framing_error[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (lane_scan_out[15:8])
  );

  mfsr_clock_gate u_lane_gate2 (
    .clk         (merge_clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  mfsr_lane u_lane2 (
    .merge_clk         (lane_clk[2]),
    .merge_rst_n       (lane_reset_n[2]),
    .in_valid          (lane_in_valid[2]),
    .in_ready          (lane_in_ready[2]),
    .in_kind           (lane_in_kind[5:4]),
    .in_last           (lane_in_last[2]),
    .in_data           (lane_in_data[191:128]),
    .out_valid         (lane_out_valid[2]),
    .out_ready         (lane_out_ready[2]),
    .out_last          (lane_out_last[2]),
    .out_data          (lane_out_data[395:264]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[2]),
    .sts_order_error   (lane_order_error[2]),
    .sts_header_error  (lane_header_error[2]),
    .sts_framing_error (lane_framing_error[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (lane_scan_out[23:16])
  );

  mfsr_clock_gate u_lane_gate3 (
    .clk         (merge_clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  mfsr_lane u_lane3 (
    .merge_clk         (lane_clk[3]),
    .merge_rst_n       (lane_reset_n[3]),
    .in_valid          (lane_in_valid[3]),
    .in_ready          (lane_in_ready[3]),
    .in_kind           (lane_in_kind[7:6]),
    .in_last           (lane_in_last[3]),
    .in_data           (lane_in_data[255:192]),
    .out_valid         (lane_out_valid[3]),
    .out_ready         (lane_out_ready[3]),
    .out_last          (lane_out_last[3]),
    .out_data          (lane_out_data[527:396]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[3]),
    .sts_order_error   (lane_order_error[3]),
    .sts_header_error  (lane_header_error[3]),
    .sts_framing_error (lane_framing_error[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (lane_scan_out[31:24])
  );

  mfsr_clock_gate u_lane_gate4 (
    .clk         (merge_clk),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[4])
  );

  mfsr_lane u_lane4 (
    .merge_clk         (lane_clk[4]),
    .merge_rst_n       (lane_reset_n[4]),
    .in_valid          (lane_in_valid[4]),
    .in_ready          (lane_in_ready[4]),
    .in_kind           (lane_in_kind[9:8]),
    .in_last           (lane_in_last[4]),
    .in_data           (lane_in_data[319:256]),
    .out_valid         (lane_out_valid[4]),
    .out_ready         (lane_out_ready[4]),
    .out_last          (lane_out_last[4]),
    .out_data          (lane_out_data[659:528]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[4]),
    .sts_order_error   (lane_order_error[4]),
    .sts_header_error  (lane_header_error[4]),
    .sts_framing_error (lane_framing_error[4]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (lane_scan_out[39:32])
  );

  mfsr_clock_gate u_lane_gate5 (
    .clk         (merge_clk),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[5])
  );

  mfsr_lane u_lane5 (
    .merge_clk         (lane_clk[5]),
    .merge_rst_n       (lane_reset_n[5]),
    .in_valid          (lane_in_valid[5]),
    .in_ready          (lane_in_ready[5]),
    .in_kind           (lane_in_kind[11:10]),
    .in_last           (lane_in_last[5]),
    .in_data           (lane_in_data[383:320]),
    .out_valid         (lane_out_valid[5]),
    .out_ready         (lane_out_ready[5]),
    .out_last          (lane_out_last[5]),
    .out_data          (lane_out_data[791:660]),
    .cfg_cfa           (cfa),
    .sts_idle          (lane_idle[5]),
    .sts_order_error   (lane_order_error[5]),
    .sts_header_error  (lane_header_error[5]),
    .sts_framing_error (lane_framing_error[5]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[47:40]),
    .scan_out          (lane_scan_out[47:40])
  );

endmodule
