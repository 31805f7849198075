// ------------------------------------------------------------------
// mfsr_merge_status.sv : merge-domain shadows, flags and counters
// ------------------------------------------------------------------

module mfsr_merge_status (
  input  logic         clk,
  input  logic         reset_n,

  // register image from the crossing
  input  logic         apply,
  input  logic         image_valid,
  input  logic [28:0]  image_sent,

  // events
  input  logic         error_dest,
  input  logic         error_disabled,
  input  logic         error_kind,
  input  logic         error_order,
  input  logic         error_header,
  input  logic         error_zero_weight,
  input  logic         error_framing,
  input  logic [5:0]   done_event,
  input  logic [5:0]   stall_event,
  input  logic [5:0]   lane_busy,

  // shadows and results
  output logic [5:0]   lane_enable,
  output logic [1:0]   cfa,
  output logic [403:0] snapshot,
  output logic         irq_level
);

  // ---------------------------------------------------------------
  // Image fields
  // ---------------------------------------------------------------
  logic [5:0] image_lane_enable;
  logic [1:0] image_cfa;
  logic [6:0] image_irq_enable;
  logic [6:0] image_clear_irq;
  logic [6:0] image_clear_error;
  logic [6:0] irq_enable;

  assign image_lane_enable = image_sent[5:0];
  assign image_cfa         = image_sent[7:6];
  assign image_irq_enable  = image_sent[14:8];
  assign image_clear_irq   = image_sent[21:15];
  assign image_clear_error = image_sent[28:22];

  // ---------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable <= '0;
      cfa         <= '0;
      irq_enable  <= '0;
    end else if (apply) begin
      lane_enable <= image_lane_enable;
      cfa         <= image_cfa;
      irq_enable  <= image_irq_enable;
    end
  end

  // ---------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------
  logic [6:0] error_flags;
  logic [6:0] error_set;
  logic [6:0] error_next;
  logic [6:0] irq_status;
  logic [6:0] irq_set;
  logic [6:0] irq_next;

  assign error_set = {error_framing, error_zero_weight, error_header, error_order,
                      error_kind, error_disabled, error_dest};
  assign irq_set   = {|error_set, done_event};

  // a flag set in the cycle of its clear stays set
  assign error_next = (error_flags & ~(image_clear_error & {7{apply}})) | error_set;
  assign irq_next   = (irq_status & ~(image_clear_irq & {7{apply}})) | irq_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
      irq_status  <= '0;
    end else begin
      error_flags <= error_next;
      irq_status  <= irq_next;
    end
  end

  // The level is taken from the next state, so that it leaves this
  // domain at the same edge as the acknowledge of the image that
  // changed it, and the fabric never sees a level from before that image.
  logic [6:0] irq_enable_next;

  assign irq_enable_next = apply ? image_irq_enable : irq_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (image_valid | apply) & |(irq_next & irq_enable_next);
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------
  logic [31:0] done_count  [6];
  logic [31:0] stall_count [6];

  for (genvar lane = 0; lane < 6; lane++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        done_count[lane]  <= '0;
        stall_count[lane] <= '0;
      end else begin
        if (done_event[lane]) begin
          done_count[lane] <= done_count[lane] + 32'd1;
        end
        if (stall_event[lane]) begin
          stall_count[lane] <= stall_count[lane] + 32'd1;
        end
      end
    end

    assign snapshot[64*lane +: 32]      = done_count[lane];
    assign snapshot[64*lane + 32 +: 32] = stall_count[lane];
  end

  // ---------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------
  assign snapshot[390:384] = irq_next;
  assign snapshot[397:391] = error_next;
  assign snapshot[403:398] = lane_busy;

endmodule
