// ------------------------------------------------------------------
// mfsr_reset_sync.sv : reset synchronizer with scan bypass
// ------------------------------------------------------------------

module mfsr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic       async_rst_n;
  logic [1:0] stage;

  // Scan mode holds the synchronizer out of reset, so the reset pin never
  // disturbs a shift. The output always comes from the last flop, to keep
  // the raw pin off the synchronous reset nets in every mode.
  assign async_rst_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = stage[1];

endmodule
