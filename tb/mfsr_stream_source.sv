// ------------------------------------------------------------------
// mfsr_stream_source.sv : AXI4-Stream source of input beats
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_stream_source
  import mfsr_tb_pkg::*;
(
  input  logic         clk,
  output logic [255:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [2:0]   tdest,
  output logic [1:0]   tuser
);

  beat_t queue [$];
  int    gap_percent = 0;
  bit    paused      = 0;
  bit    flush_request = 0;
  int    beats_sent  = 0;

  initial begin
    tvalid = 0;
    tdata  = '0;
    tlast  = 0;
    tdest  = '0;
    tuser  = '0;
  end

  function void push(beat_t beat);
    queue.push_back(beat);
  endfunction

  function void push_all(beat_t beats [$]);
    foreach (beats[k])
      queue.push_back(beats[k]);
  endfunction

  function bit empty();
    return queue.size() == 0 && !tvalid;
  endfunction

  // Drops every beat not yet transferred, from the next clock edge on
  function void flush();
    flush_request = 1;
  endfunction

  always @(posedge clk) begin
    if (tvalid && tready) begin
      beats_sent++;
      void'(queue.pop_front());
    end
    if (flush_request) begin
      queue.delete();
      flush_request = 0;
      tvalid <= 0;
    end else if (tvalid && !tready) begin
      tvalid <= 1;
    end else if (!paused && queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      tvalid <= 1;
      tdata  <= queue[0].data;
      tuser  <= queue[0].kind;
      tdest  <= queue[0].dest;
      tlast  <= queue[0].last;
    end else begin
      tvalid <= 0;
      tdata  <= {8{$urandom}};
      tuser  <= 2'($urandom);
      tdest  <= 3'($urandom);
      tlast  <= 1'($urandom);
    end
  end

endmodule
