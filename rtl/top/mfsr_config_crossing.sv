// ------------------------------------------------------------------
// mfsr_config_crossing.sv : register image and snapshot handshake
// ------------------------------------------------------------------

module mfsr_config_crossing #(
  parameter int IMAGE_WIDTH    = 29,
  parameter int SNAPSHOT_WIDTH = 404
) (
  // ---------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------
  input  logic                      fabric_clk,
  input  logic                      fabric_reset_n,
  input  logic                      merge_alive,
  input  logic [IMAGE_WIDTH-1:0]    image,
  output logic                      image_load,
  output logic                      transfer_done,
  output logic [SNAPSHOT_WIDTH-1:0] snapshot_held,
  output logic                      snapshot_valid,

  // ---------------------------------------------------------------
  // Merge side
  // ---------------------------------------------------------------
  input  logic                      merge_clk,
  input  logic                      merge_reset_n,
  input  logic                      fabric_alive,
  input  logic [SNAPSHOT_WIDTH-1:0] snapshot,
  output logic [IMAGE_WIDTH-1:0]    image_sent,
  output logic                      apply,
  output logic                      image_valid,
  output logic                      merge_applied
);

  // ---------------------------------------------------------------
  // Fabric request side
  // ---------------------------------------------------------------
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_LOAD    = 2'd1;
  localparam logic [1:0] STATE_REQUEST = 2'd2;

  logic [1:0]                state;
  logic                      request;
  logic                      request_sync;
  logic                      acknowledge;
  logic                      acknowledge_sync;
  logic                      armed;
  logic                      fabric_run;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_captured;

  mfsr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign fabric_run       = fabric_reset_n & merge_alive;
  assign image_load       = fabric_run & (state == STATE_IDLE) & ~acknowledge_sync;
  assign transfer_done    = fabric_run & (state == STATE_REQUEST) & acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_run) begin
      state   <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (!acknowledge_sync) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          request <= 1'b1;
          state   <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state   <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // image is held one cycle before the request rises
  always_ff @(posedge fabric_clk) begin
    if (image_load) begin
      image_sent <= image;
    end
  end

  // The held snapshot has no reset, and reads of it wait for snapshot_valid.
  always_ff @(posedge fabric_clk) begin
    if (transfer_done) begin
      snapshot_held <= snapshot_captured;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      snapshot_valid <= 1'b0;
    end else if (transfer_done) begin
      snapshot_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Merge acknowledge side
  // ---------------------------------------------------------------
  mfsr_sync #(.WIDTH(1)) u_request_sync (
    .clk (merge_clk),
    .d   (request),
    .q   (request_sync)
  );

  // After a merge reset a request is taken only once it has been seen low,
  // because a request left over from the abandoned transfer can still be
  // high while the fabric side reloads the image. A fabric reset needs no
  // such guard, since the image is not reloaded while that reset lasts.
  assign apply = armed & request_sync & fabric_alive;

  always_ff @(posedge merge_clk) begin
    if (!merge_reset_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end else if (apply) begin
        armed <= 1'b0;
      end

      if (apply) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    if (apply) begin
      snapshot_captured <= snapshot;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (!merge_reset_n) begin
      image_valid   <= 1'b0;
      merge_applied <= 1'b0;
    end else begin
      if (apply) begin
        image_valid <= 1'b1;
      end else if (!fabric_alive) begin
        image_valid <= 1'b0;
      end

      if (apply) begin
        merge_applied <= 1'b1;
      end
    end
  end

endmodule
