// ------------------------------------------------------------------
// scan_flops.v : flip-flop models with a clock-to-output delay
// ------------------------------------------------------------------

// The kit's flop models switch in zero time, so a flop behind a few more
// clock buffers or a clock gate would take its neighbour's new value in
// the same edge. Each model here waits 20 ps before its output moves.
// Only the RVT names are written. The shift check renames them for the
// other threshold voltages.

`timescale 1ns/1ps

// ------------------------------------------------------------------
// Scan flip-flops
// ------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.020 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.020 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.020 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.020 ~(SE ? SI : D);
endmodule

// ------------------------------------------------------------------
// Plain flip-flops
// ------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= #0.020 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= #0.020 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= #0.020 ~D;
endmodule

// ------------------------------------------------------------------
// Reset synchronizer flip-flop
// ------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= #0.020 1'b1;
    end else if (!SETN) begin
      QN <= #0.020 1'b0;
    end else begin
      QN <= #0.020 ~D;
    end
  end
endmodule
