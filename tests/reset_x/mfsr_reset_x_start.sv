// ------------------------------------------------------------------
// mfsr_reset_x_start.sv : unknown start state of the netlist run
// ------------------------------------------------------------------
`timescale 1ns/1ps

// A second top beside mfsr_reset_x_tb. Before the first clock edge every
// flop and SRAM must still be unknown, or the run started from a drawn or
// zeroed state and proves nothing about the resets.
module mfsr_reset_x_start;

  int srams_checked = 0;
  int srams_known = 0;
  int misses = 0;

  initial begin
    #0.2;
    if (!$isunknown({mfsr_reset_x_tb.s_axis_tready, mfsr_reset_x_tb.m_axis_tvalid,
                     mfsr_reset_x_tb.m_axis_tlast, mfsr_reset_x_tb.m_axis_tdest,
                     mfsr_reset_x_tb.ahb_hreadyout, mfsr_reset_x_tb.irq})) begin
      $display("MISS start: control outputs known before the first clock edge");
      misses++;
    end
    #0.1;
    if (srams_checked == 0 || srams_known != 0) begin
      $display("MISS start: %0d of %0d SRAMs hold known data before the first clock edge",
               srams_known, srams_checked);
      misses++;
    end
    if (misses == 0)
      $display("START control outputs and %0d SRAMs unknown", srams_checked);
    else
      $error("known start state");
  end

endmodule

module mfsr_reset_x_sram_start #(parameter int WIDTH = 64) (
  input logic [WIDTH-1:0] rd_out,
  input logic [WIDTH-1:0] first_word,
  input logic [WIDTH-1:0] last_word
);

  initial begin
    #0.2;
    mfsr_reset_x_start.srams_checked++;
    if (!$isunknown(rd_out) || !$isunknown(first_word) || !$isunknown(last_word))
      mfsr_reset_x_start.srams_known++;
  end

endmodule

bind fakeram_256x64  mfsr_reset_x_sram_start u_reset_x_start (.rd_out(rd_out), .first_word(mem[0]), .last_word(mem[255]));
bind fakeram7_128x64 mfsr_reset_x_sram_start u_reset_x_start (.rd_out(rd_out), .first_word(mem[0]), .last_word(mem[127]));
