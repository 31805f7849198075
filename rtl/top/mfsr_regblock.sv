// ------------------------------------------------------------------
// mfsr_regblock.sv : AHB-Lite register block and crossings
// ------------------------------------------------------------------

module mfsr_regblock (
  // ---------------------------------------------------------------
  // Fabric domain
  // ---------------------------------------------------------------
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  logic         merge_alive,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // ---------------------------------------------------------------
  // Merge domain
  // ---------------------------------------------------------------
  input  logic         merge_clk,
  input  logic         merge_reset_n,
  input  logic         fabric_alive,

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

  output logic [5:0]   lane_enable,
  output logic [1:0]   cfa,
  output logic         image_valid
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_LANE_EN     = 10'h001;
  localparam logic [9:0]  WORD_CFA         = 10'h002;
  localparam logic [9:0]  WORD_STATUS      = 10'h003;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h004;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0]  WORD_ERROR       = 10'h006;
  localparam logic [9:0]  WORD_COUNT_FIRST = 10'h008;
  localparam logic [31:0] ID_VALUE         = 32'h4D46_5352;

  // ---------------------------------------------------------------
  // AHB address phase
  // ---------------------------------------------------------------
  logic       address_valid;
  logic       write_pending;
  logic       read_pending;
  logic [9:0] word_address;

  assign address_valid = fabric_reset_n & ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      word_address  <= '0;
    end else begin
      write_pending <= address_valid & ahb_hwrite;
      read_pending  <= address_valid & ~ahb_hwrite;
      if (address_valid) begin
        word_address <= ahb_haddr[11:2];
      end
    end
  end

  // ---------------------------------------------------------------
  // ERROR response to unmapped addresses and read-only writes
  // ---------------------------------------------------------------
  logic [9:0] request_word;
  logic       request_mapped;
  logic       request_read_only;
  logic       error_start;
  logic       response_first;
  logic       response_okay;

  assign request_word      = ahb_haddr[11:2];
  assign request_mapped    = (request_word <= WORD_ERROR)
                           | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
  assign request_read_only = (request_word == WORD_ID)
                           | (request_word == WORD_STATUS)
                           | (request_word >= WORD_COUNT_FIRST);
  assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));

  // Both outputs are inverted flip-flop outputs, so that each port is
  // driven straight from the flop's QN and the port budgets hold. The
  // data phase of an unmapped access or a read-only write changes
  // nothing, since the write decode below names only writable words.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      response_first <= 1'b0;
      response_okay  <= 1'b1;
    end else begin
      response_first <= error_start;
      response_okay  <= ~(error_start | response_first);
    end
  end

  assign ahb_hreadyout = ~response_first;
  assign ahb_hresp     = ~response_okay;

  // ---------------------------------------------------------------
  // AHB data phase writes
  // ---------------------------------------------------------------
  logic       write_lane_enable;
  logic       write_cfa;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_error;
  logic       write_any;
  logic [5:0] reg_lane_enable;
  logic [1:0] reg_cfa;
  logic [6:0] reg_irq_enable;
  logic [6:0] clear_irq;
  logic [6:0] clear_error;
  logic [6:0] clear_irq_write;
  logic [6:0] clear_error_write;

  assign write_lane_enable = write_pending & (word_address == WORD_LANE_EN);
  assign write_cfa         = write_pending & (word_address == WORD_CFA);
  assign write_irq_status  = write_pending & (word_address == WORD_IRQ_STATUS);
  assign write_irq_enable  = write_pending & (word_address == WORD_IRQ_ENABLE);
  assign write_error       = write_pending & (word_address == WORD_ERROR);
  assign write_any         = write_lane_enable | write_cfa | write_irq_status
                           | write_irq_enable | write_error;
  assign clear_irq_write   = ahb_hwdata[6:0] & {7{write_irq_status}};
  assign clear_error_write = ahb_hwdata[6:0] & {7{write_error}};

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      reg_lane_enable <= '0;
      reg_cfa         <= '0;
      reg_irq_enable  <= '0;
    end else begin
      if (write_lane_enable) begin
        reg_lane_enable <= ahb_hwdata[5:0];
      end
      if (write_cfa) begin
        reg_cfa <= ahb_hwdata[1:0];
      end
      if (write_irq_enable) begin
        reg_irq_enable <= ahb_hwdata[6:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Pending clears and APPLIED
  // ---------------------------------------------------------------
  logic image_load;
  logic transfer_done;
  logic changed;
  logic carrying;
  logic applied;

  // Clears written in the cycle of an image load go with the next image.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      clear_irq   <= '0;
      clear_error <= '0;
    end else if (image_load) begin
      clear_irq   <= clear_irq_write;
      clear_error <= clear_error_write;
    end else begin
      clear_irq   <= clear_irq | clear_irq_write;
      clear_error <= clear_error | clear_error_write;
    end
  end

  // A merge reset discards the applied image, so it marks the image as
  // changed and the next completed transfer must carry it again.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      changed  <= 1'b1;
      carrying <= 1'b0;
    end else if (!merge_alive) begin
      changed  <= 1'b1;
      carrying <= 1'b0;
    end else if (image_load) begin
      changed  <= write_any;
      carrying <= changed;
    end else begin
      changed  <= changed | write_any;
      if (transfer_done) begin
        carrying <= 1'b0;
      end
    end
  end

  assign applied = ~changed & ~carrying;

  // ---------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------
  logic [28:0]  image;
  logic [28:0]  image_sent;
  logic [403:0] snapshot;
  logic [403:0] snapshot_held;
  logic         snapshot_valid;
  logic         apply;
  logic         merge_applied;
  logic         merge_ready;
  logic         irq_level;
  logic         irq_level_sync;

  assign image = {clear_error, clear_irq, reg_irq_enable, reg_cfa, reg_lane_enable};

  mfsr_config_crossing #(
    .IMAGE_WIDTH    (29),
    .SNAPSHOT_WIDTH (404)
  ) u_crossing (
    .fabric_clk       (fabric_clk),
    .fabric_reset_n   (fabric_reset_n),
    .merge_alive      (merge_alive),
    .image            (image),
    .image_load       (image_load),
    .transfer_done    (transfer_done),
    .snapshot_held    (snapshot_held),
    .snapshot_valid   (snapshot_valid),
    .merge_clk        (merge_clk),
    .merge_reset_n    (merge_reset_n),
    .fabric_alive     (fabric_alive),
    .snapshot         (snapshot),
    .image_sent       (image_sent),
    .apply            (apply),
    .image_valid      (image_valid),
    .merge_applied    (merge_applied)
  );

  mfsr_merge_status u_merge_status (
    .clk               (merge_clk),
    .reset_n           (merge_reset_n),
    .apply             (apply),
    .image_valid       (image_valid),
    .image_sent        (image_sent),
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
    .snapshot          (snapshot),
    .irq_level         (irq_level)
  );

  // ---------------------------------------------------------------
  // Levels into the fabric domain
  // ---------------------------------------------------------------
  // irq is held low until the transfer that carries a write has
  // completed, because the level still in the synchronizer belongs to
  // the image from before the write.
  mfsr_sync #(.WIDTH(2)) u_level_sync (
    .clk (fabric_clk),
    .d   ({irq_level, merge_applied}),
    .q   ({irq_level_sync, merge_ready})
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level_sync & applied;
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (word_address)
      WORD_ID: begin
        read_word = ID_VALUE;
      end
      WORD_LANE_EN: begin
        read_word[5:0] = reg_lane_enable;
      end
      WORD_CFA: begin
        read_word[1:0] = reg_cfa;
      end
      WORD_STATUS: begin
        read_word[0]    = applied;
        read_word[1]    = merge_ready & merge_alive;
        read_word[13:8] = snapshot_held[403:398] & {6{snapshot_valid}};
      end
      WORD_IRQ_STATUS: begin
        read_word[6:0] = snapshot_held[390:384] & {7{snapshot_valid}};
      end
      WORD_IRQ_ENABLE: begin
        read_word[6:0] = reg_irq_enable;
      end
      WORD_ERROR: begin
        read_word[6:0] = snapshot_held[397:391] & {7{snapshot_valid}};
      end
      default: begin
        for (int word = 0; word < 12; word++) begin
          if (snapshot_valid && word_address == WORD_COUNT_FIRST + 10'(word)) begin
            read_word = snapshot_held[32*word +: 32];
          end
        end
      end
    endcase
  end

  assign ahb_hrdata = read_pending ? read_word : 32'd0;

endmodule
