// =============================================================================
// pge_probe.sv    Neighbourhood walk, bank requests and distance test
// =============================================================================

module pge_probe
  import pge_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [23:0]          seed,
  input  logic [2:0]           voxel_shift,
  input  logic [2:0][7:0]      grid_max,
  input  logic [15:0]          radius,
  input  logic [5:0]           k_limit,

  input  logic                 query_valid,
  input  logic [QUERY_W-1:0]   query_data,

  output logic                 req_valid,
  output logic [REQ_W-1:0]     req_data,
  input  logic                 req_credit,
  input  logic                 rsp_valid,
  // Point flags in bits 31:30 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_W-1:0]     rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 neighbour_write,
  output logic                 neighbour_push,
  output logic [119:0]         neighbour_data,
  input  logic                 neighbour_pop,

  output logic                 group_done,
  output logic [11:0]          group_id,
  output logic [1:0]           group_flags,
  output logic [5:0]           group_size,
  output logic                 group_truncated,
  output logic                 group_partial
);

  localparam int WALK_LENGTH = 27;
  localparam int FIFO_DEPTH  = 16;

  // ===========================================================================
  // Query slots
  // ===========================================================================

  logic                 pending_valid;
  logic [QUERY_W-1:0]   pending_query;
  logic                 active;
  logic                 start;
  logic                 finish;
  logic [QUERY_W-1:0]   start_query;
  logic [2:0][9:0]      query_position;
  logic [2:0][7:0]      query_key;

  assign start = ~active & (pending_valid | query_valid);
  assign start_query = pending_valid ? pending_query : query_data;

  // A query waits here only while the previous one is still being probed
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= (pending_valid & ~start) | (query_valid & (pending_valid | active));
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      pending_query <= query_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      query_position <= start_query[29:0];
      group_flags    <= start_query[31:30];
      group_id       <= start_query[43:32];
      for (int axis = 0; axis < 3; axis++) begin
        query_key[axis] <= 8'(start_query[10*axis +: 10] >> voxel_shift);
      end
    end
  end

  // ===========================================================================
  // Derived limits
  // ===========================================================================

  logic [10:0] radius_limit;
  logic [10:0] edge_squared;
  logic [5:0]  k_last;

  assign edge_squared = 11'd1 << (2 * voxel_shift);

  always_ff @(posedge clk) begin
    radius_limit <= (radius < 16'(edge_squared)) ? radius[10:0] : edge_squared;
    k_last       <= k_limit - 6'd1;
  end

  // ===========================================================================
  // Walk of the 27 voxels
  // ===========================================================================

  // Offset codes per axis: 00 none, 01 plus one, 11 minus one
  function automatic logic [5:0] walk_offset(input logic [4:0] index);
    case (index)
      5'd0:    return 6'b00_00_00;
      5'd1:    return 6'b00_00_11;
      5'd2:    return 6'b00_00_01;
      5'd3:    return 6'b00_11_00;
      5'd4:    return 6'b00_01_00;
      5'd5:    return 6'b11_00_00;
      5'd6:    return 6'b01_00_00;
      5'd7:    return 6'b00_11_11;
      5'd8:    return 6'b00_11_01;
      5'd9:    return 6'b00_01_11;
      5'd10:   return 6'b00_01_01;
      5'd11:   return 6'b11_00_11;
      5'd12:   return 6'b11_00_01;
      5'd13:   return 6'b01_00_11;
      5'd14:   return 6'b01_00_01;
      5'd15:   return 6'b11_11_00;
      5'd16:   return 6'b11_01_00;
      5'd17:   return 6'b01_11_00;
      5'd18:   return 6'b01_01_00;
      5'd19:   return 6'b11_11_11;
      5'd20:   return 6'b11_11_01;
      5'd21:   return 6'b11_01_11;
      5'd22:   return 6'b11_01_01;
      5'd23:   return 6'b01_11_11;
      5'd24:   return 6'b01_11_01;
      5'd25:   return 6'b01_01_11;
      default: return 6'b01_01_01;
    endcase
  endfunction

  logic [4:0]       walk_index;
  logic [5:0]       offset;
  logic [2:0][7:0]  neighbour_key;
  logic [2:0]       axis_inside;
  logic             walk_step;
  logic             walk_over;
  logic [2:0]       hash_bank;
  logic [7:0]       hash_row;
  logic [12:0]      hash_tag;
  logic             candidate_valid;
  logic [2:0]       candidate_bank;
  logic [7:0]       candidate_row;
  logic [12:0]      candidate_tag;

  assign offset = walk_offset(walk_index);

  for (genvar axis = 0; axis < 3; axis++) begin : g_key
    logic [8:0] shifted;

    assign shifted = {1'b0, query_key[axis]} + {{7{offset[2*axis+1]}}, offset[2*axis +: 2]};
    assign neighbour_key[axis] = shifted[7:0];
    assign axis_inside[axis] = ~shifted[8] & (shifted[7:0] <= grid_max[axis]);
  end

  pge_hash u_hash (
    .key  (neighbour_key),
    .seed (seed),
    .bank (hash_bank),
    .row  (hash_row),
    .tag  (hash_tag)
  );

  logic lookup_go;
  logic read_go;
  logic k_reached;

  assign walk_over = (walk_index == 5'(WALK_LENGTH));
  assign walk_step = active & ~walk_over & ~k_reached & (~candidate_valid | lookup_go);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_index      <= '0;
      candidate_valid <= 1'b0;
    end else if (start) begin
      walk_index      <= '0;
      candidate_valid <= 1'b0;
    end else if (walk_step) begin
      walk_index      <= walk_index + 5'd1;
      candidate_valid <= &axis_inside;
    end else if (lookup_go) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      candidate_bank <= hash_bank;
      candidate_row  <= hash_row;
      candidate_tag  <= hash_tag;
    end
  end

  // ===========================================================================
  // Lookup table
  // ===========================================================================

  // Entries stay in walk order for the whole query, so the issuer can run
  // behind the lookups by any distance.
  logic [2:0]   entry_bank    [WALK_LENGTH];
  logic         entry_partial [WALK_LENGTH];
  logic [9:0]   entry_start   [WALK_LENGTH];
  logic [6:0]   entry_count   [WALK_LENGTH];
  logic [4:0]   lookups_issued;
  logic [4:0]   lookups_returned;
  logic [4:0]   voxels_taken;
  logic         lookup_response;
  logic         point_response;

  assign lookup_response = rsp_valid & (rsp_data[128] == KIND_LOOKUP);
  assign point_response  = rsp_valid & (rsp_data[128] == KIND_POINT);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookups_issued   <= '0;
      lookups_returned <= '0;
    end else if (start) begin
      lookups_issued   <= '0;
      lookups_returned <= '0;
    end else begin
      lookups_issued   <= lookups_issued + 5'(lookup_go);
      lookups_returned <= lookups_returned + 5'(lookup_response);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      entry_bank[lookups_issued] <= candidate_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_response) begin
      entry_partial[lookups_returned] <= rsp_data[1];
      entry_start[lookups_returned]   <= rsp_data[11:2];
      entry_count[lookups_returned]   <= rsp_data[18:12];
    end
  end

  // ===========================================================================
  // Read issuer
  // ===========================================================================

  logic [6:0]  voxel_left;
  logic [9:0]  voxel_address;
  logic [2:0]  voxel_bank;
  logic        walk_partial;
  logic        entry_ready;
  logic        voxel_next;
  logic [2:0]  request_credits;
  logic [4:0]  free_slots;
  logic        credit_ready;

  assign credit_ready = (request_credits != 3'd0);
  assign entry_ready = (voxels_taken != lookups_returned);
  assign read_go = (voxel_left != 7'd0) & credit_ready & (free_slots != 5'd0) & ~k_reached;
  assign lookup_go = candidate_valid & credit_ready & ~read_go & ~k_reached;
  assign voxel_next = active & entry_ready & ((voxel_left == 7'd0) | ((voxel_left == 7'd1) & read_go));

  // The running overflow OR takes each voxel as the issuer enters it, so
  // every read carries the OR up to and including its own voxel.
  always_ff @(posedge clk) begin
    if (reset) begin
      voxels_taken <= '0;
      voxel_left   <= '0;
      walk_partial <= 1'b0;
    end else if (start) begin
      voxels_taken <= '0;
      voxel_left   <= '0;
      walk_partial <= 1'b0;
    end else if (voxel_next) begin
      voxels_taken <= voxels_taken + 5'd1;
      voxel_left   <= entry_count[voxels_taken];
      walk_partial <= walk_partial | entry_partial[voxels_taken];
    end else if (read_go) begin
      voxel_left   <= voxel_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_next) begin
      voxel_address <= entry_start[voxels_taken];
      voxel_bank    <= entry_bank[voxels_taken];
    end else if (read_go) begin
      voxel_address <= voxel_address + 10'd1;
    end
  end

  // ===========================================================================
  // Request register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= read_go | lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      req_data <= {walk_partial, 17'd0, voxel_address, KIND_POINT, voxel_bank};
    end else if (lookup_go) begin
      req_data <= {7'd0, candidate_tag, candidate_row, KIND_LOOKUP, candidate_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= 3'(REQUEST_CREDITS);
    end else begin
      request_credits <= request_credits - 3'(read_go | lookup_go) + 3'(req_credit);
    end
  end

  // ===========================================================================
  // Distance test
  // ===========================================================================

  logic               near_valid;
  logic [2:0]         near_axis;
  logic [2:0][5:0]    near_magnitude;
  logic [2:0][7:0]    near_delta;
  logic [95:0]        near_features;
  logic               near_mark;

  logic               square_valid;
  logic               square_near;
  logic [2:0][11:0]   square;
  logic [2:0][7:0]    square_delta;
  logic [95:0]        square_features;
  logic               square_mark;

  logic [13:0]        distance;
  logic               within_radius;
  logic               accept;
  logic               release_slot;

  // Offsets and magnitudes
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [10:0] forward;
    logic [9:0]  backward;
    logic [9:0]  magnitude;

    assign forward = {1'b0, rsp_data[10*axis +: 10]} - {1'b0, query_position[axis]};
    assign backward = query_position[axis] - rsp_data[10*axis +: 10];
    assign magnitude = forward[10] ? backward : forward[9:0];

    // An accepted point lies within 32 on every axis, since the radius is
    // clamped to 1,024, so the delta needs no saturation past that test.
    always_ff @(posedge clk) begin
      near_axis[axis]      <= (magnitude <= 10'd32);
      near_magnitude[axis] <= magnitude[5:0];
      near_delta[axis]     <= forward[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= point_response;
    end
  end

  always_ff @(posedge clk) begin
    near_features <= rsp_data[127:32];
    near_mark     <= rsp_data[129];
  end

  // Squares
  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_near     <= &near_axis;
    square_delta    <= near_delta;
    square_features <= near_features;
    square_mark     <= near_mark;
    for (int axis = 0; axis < 3; axis++) begin
      square[axis] <= near_magnitude[axis] * near_magnitude[axis];
    end
  end

  // Sum, compare and count
  assign distance = 14'(square[0]) + 14'(square[1]) + 14'(square[2]);
  assign within_radius = square_near & (distance <= 14'(radius_limit));
  assign accept = square_valid & within_radius & ~k_reached;
  assign release_slot = square_valid & ~accept;

  // Every tested point is written at the FIFO tail, which its read reserved,
  // so the accept decision drives only the pointer and not the entry enables.
  assign neighbour_write = square_valid;
  assign neighbour_push  = accept;
  assign neighbour_data = {square_features, square_delta};

  // Increment, compare with K and issue gate close in one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      group_size <= '0;
      k_reached  <= 1'b0;
    end else if (start) begin
      group_size <= '0;
      k_reached  <= 1'b0;
    end else if (accept) begin
      group_size <= group_size + 6'd1;
      k_reached  <= (group_size == k_last);
    end
  end

  logic kth_partial;

  always_ff @(posedge clk) begin
    if (accept) begin
      kth_partial <= square_mark;
    end
  end

  // ===========================================================================
  // Slots, outstanding requests and group end
  // ===========================================================================

  logic [5:0] outstanding;
  logic       walk_done;

  // A point read holds a neighbour FIFO entry from issue until it is rejected
  // or its neighbour leaves the FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= 5'(FIFO_DEPTH);
    end else begin
      free_slots <= free_slots - 5'(read_go) + 5'(release_slot) + 5'(neighbour_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(read_go | lookup_go) - 6'(rsp_valid);
    end
  end

  assign walk_done = walk_over & ~candidate_valid & (voxels_taken == lookups_issued) & (voxel_left == 7'd0);
  assign finish = active & (k_reached | walk_done) & (outstanding == 6'd0) & ~near_valid & ~square_valid;

  assign group_done      = finish;
  assign group_truncated = k_reached;
  assign group_partial   = k_reached ? kth_partial : walk_partial;

endmodule
