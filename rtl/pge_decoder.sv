// =============================================================================
// pge_decoder.sv    Ingest decoder, phases and load steering
// =============================================================================

module pge_decoder
  import pge_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Ingest beats from the skid buffer
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [BEAT_W-1:0] beat_data,

  // Load bus root
  output logic [7:0]        load_valid,
  output logic [BEAT_W-1:0] load_data,
  input  logic [7:0]        load_credit,

  // Query phase
  output logic              query_start,
  input  logic              engine_idle
);

  // The idle snapshot reaches this unit five registers after query_start:
  // the start and port registers of the dispatcher, the unit idle flags, the
  // centre snapshot and drained. An idle seen earlier belongs to the previous
  // frame and is ignored.
  localparam int DRAIN_LAG = 5;

  typedef enum logic [1:0] {
    PHASE_EMPTY,
    PHASE_LOAD,
    PHASE_LOAD_END,
    PHASE_QUERY
  } phase_t;

  phase_t       phase;
  logic         voxel_open;
  logic [2:0]   current_bank;
  logic         no_queries;
  logic [23:0]  seed_pending;
  logic [23:0]  seed_active;
  logic [2:0]   credit_count [8];
  logic         drained;
  logic [2:0]   settle;

  logic [1:0]   beat_type;
  logic [31:0]  payload;
  logic         frame_end;
  logic [2:0]   voxel_bank;
  logic [7:0]   voxel_row;
  logic [12:0]  voxel_tag;
  logic [7:0]   credit_free;
  logic [7:0]   credit_home;
  logic         drop;
  logic         broadcast;
  logic         single;
  logic [2:0]   target;
  logic         send;
  logic [7:0]   send_mask;
  logic         take;
  logic         load_clock;

  assign beat_type = beat_data[129:128];
  assign payload   = beat_data[31:0];
  assign frame_end = payload[0];

  // Voxel hash
  pge_hash u_hash (
    .key  (payload[23:0]),
    .seed (seed_active),
    .bank (voxel_bank),
    .row  (voxel_row),
    .tag  (voxel_tag)
  );

  // Credit state
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credit_free[b] = credit_count[b] != 3'd0;
      credit_home[b] = credit_count[b] == 3'(LOAD_CREDITS);
    end
  end

  // Routing of the head beat
  always_comb begin
    drop      = 1'b0;
    broadcast = 1'b0;
    single    = 1'b0;
    case (phase)
      PHASE_EMPTY: begin
        drop      = (beat_type != TYPE_CONFIG) & ((beat_type != TYPE_FRAME) | frame_end);
        broadcast = (beat_type == TYPE_CONFIG) | ((beat_type == TYPE_FRAME) & ~frame_end);
      end
      PHASE_LOAD: begin
        drop      = (beat_type == TYPE_POINT) & ~voxel_open;
        single    = ((beat_type == TYPE_POINT) & voxel_open) | (beat_type == TYPE_VOXEL);
        broadcast = (beat_type == TYPE_CONFIG) | (beat_type == TYPE_FRAME);
      end
      PHASE_QUERY: begin
        drop = (beat_type == TYPE_POINT) | (beat_type == TYPE_VOXEL);
      end
      default: begin
      end
    endcase
  end

  assign target     = (beat_type == TYPE_VOXEL) ? voxel_bank : current_bank;
  assign beat_ready = drop | (broadcast & (&credit_free)) | (single & credit_free[target]);
  assign take       = beat_valid & beat_ready;
  assign send       = take & ~drop;
  assign send_mask  = broadcast ? 8'hff : 8'(1) << target;

  // Load bus root registers
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= '0;
    end else begin
      load_valid <= send ? send_mask : 8'h00;
    end
  end

  pge_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (beat_type == TYPE_VOXEL) begin
      load_data <= {TYPE_VOXEL, 107'd0, voxel_tag, voxel_row};
    end else begin
      load_data <= beat_data;
    end
  end

  // Load credits
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset) begin
        credit_count[b] <= 3'(LOAD_CREDITS);
      end else begin
        credit_count[b] <= credit_count[b] - {2'd0, send & send_mask[b]} + {2'd0, load_credit[b]};
      end
    end
  end

  // Drain snapshot from the spine centre
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= engine_idle;
    end
  end

  // Phase machine
  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= PHASE_EMPTY;
      voxel_open   <= 1'b0;
      current_bank <= 3'd0;
      no_queries   <= 1'b0;
      seed_pending <= 24'd0;
      seed_active  <= 24'd0;
      query_start  <= 1'b0;
      settle       <= 3'd0;
    end else begin
      query_start <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      if (send & broadcast) begin
        if ((beat_type == TYPE_FRAME) & ~frame_end) begin
          phase       <= PHASE_LOAD;
          seed_active <= seed_pending;
          voxel_open  <= 1'b0;
        end
        if ((beat_type == TYPE_FRAME) & frame_end) begin
          phase      <= PHASE_LOAD_END;
          no_queries <= payload[1];
        end
        if ((beat_type == TYPE_CONFIG) & (payload[4:0] == WORD_FRAME)) begin
          seed_pending <= payload[31:8];
        end
      end

      if (send & (beat_type == TYPE_VOXEL)) begin
        current_bank <= voxel_bank;
        voxel_open   <= 1'b1;
      end

      // Every bank has processed the frame end
      if ((phase == PHASE_LOAD_END) & (&credit_home)) begin
        if (no_queries) begin
          phase <= PHASE_EMPTY;
        end else begin
          phase       <= PHASE_QUERY;
          query_start <= 1'b1;
          settle      <= 3'(DRAIN_LAG);
        end
      end

      // A FRAME or CONFIG beat ends the query phase once the engine is empty
      if ((phase == PHASE_QUERY) & beat_valid & beat_type[1] & drained & (settle == 3'd0)) begin
        phase <= PHASE_EMPTY;
      end
    end
  end

endmodule
