// ------------------------------------------------------------------
// count_bad.v : netlist that the cell count must reject
// ------------------------------------------------------------------

// One barred xp33 cell, and three SLVT cells of five
module count_bad (input a, input b, input clk, output y);
  wire n1;
  wire n2;
  wire n3;
  wire \q[0] ;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL \q_reg[0] (.CLK(clk), .D(n3), .QN(\q[0] ));
  INVx1_ASAP7_75t_R u_out (.A(\q[0] ), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
