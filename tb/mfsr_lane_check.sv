// ------------------------------------------------------------------
// mfsr_lane_check.sv : lane status pulses held low in reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_lane_check (
  input logic merge_clk,
  input logic merge_rst_n,
  input logic sts_order_error,
  input logic sts_header_error,
  input logic sts_framing_error
);

  import mfsr_tb_pkg::*;

  int reset_edges = 0;
  int shown = 0;

  // The lane's reset register delays its reset by one edge, so the
  // pulses must be low from the third edge of merge_rst_n on.
  always @(posedge merge_clk) begin
    reset_edges <= merge_rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (reset_edges >= 2 && merge_rst_n === 1'b0
        && {sts_order_error, sts_header_error, sts_framing_error} !== 3'b000) begin
      lane_misses++;
      shown++;
      if (shown <= 4)
        $display("MISS %m: status pulse %b%b%b in reset at %0t", sts_order_error,
                 sts_header_error, sts_framing_error, $time);
    end
  end

endmodule

bind mfsr_lane mfsr_lane_check u_lane_check (
  .merge_clk         (merge_clk),
  .merge_rst_n       (merge_rst_n),
  .sts_order_error   (sts_order_error),
  .sts_header_error  (sts_header_error),
  .sts_framing_error (sts_framing_error)
);
