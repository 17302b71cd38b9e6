// =============================================================================
// pge_lane.sv    Query lane of one partition
// =============================================================================

module pge_lane
  import pge_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                cfg_valid,
  input  logic [BEAT_W-1:0]   cfg_data,
  input  logic                query_valid,
  input  logic [QUERY_W-1:0]  query_data,
  output logic                query_credit,
  output logic                row_valid,
  output logic [ROW_W-1:0]    row_data,
  input  logic                row_credit,
  output logic                req_valid,
  output logic [REQ_W-1:0]    req_data,
  input  logic                req_credit,
  input  logic                rsp_valid,
  input  logic [RSP_W-1:0]    rsp_data
);

  localparam int GROUP_W = (16 / OUT_PAR > 1) ? $clog2(16 / OUT_PAR) : 1;

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [15:0][14:0][7:0]  weights;
  logic [23:0]             seed;
  logic [2:0]              voxel_shift;
  logic [2:0][7:0]         grid_max;
  logic [15:0]             radius;
  logic [5:0]              k_limit;
  logic [15:0]             scale;
  logic [4:0]              requant_shift;

  pge_lane_config u_config (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .weights       (weights),
    .seed          (seed),
    .voxel_shift   (voxel_shift),
    .grid_max      (grid_max),
    .radius        (radius),
    .k_limit       (k_limit),
    .scale         (scale),
    .requant_shift (requant_shift)
  );

  // ===========================================================================
  // Probe
  // ===========================================================================

  logic          neighbour_write;
  logic          neighbour_push;
  logic [119:0]  neighbour_data;
  logic          neighbour_pop;
  logic          probe_done;
  logic [11:0]   probe_id;
  logic [1:0]    probe_flags;
  logic [5:0]    probe_size;
  logic          probe_truncated;
  logic          probe_partial;

  pge_probe u_probe (
    .clk             (clk),
    .reset           (reset),
    .seed            (seed),
    .voxel_shift     (voxel_shift),
    .grid_max        (grid_max),
    .radius          (radius),
    .k_limit         (k_limit),
    .query_valid     (query_valid),
    .query_data      (query_data),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .neighbour_write (neighbour_write),
    .neighbour_push  (neighbour_push),
    .neighbour_data  (neighbour_data),
    .neighbour_pop   (neighbour_pop),
    .group_done      (probe_done),
    .group_id        (probe_id),
    .group_flags     (probe_flags),
    .group_size      (probe_size),
    .group_truncated (probe_truncated),
    .group_partial   (probe_partial)
  );

  // ===========================================================================
  // Neighbour FIFO
  // ===========================================================================

  logic          neighbour_valid;
  logic [119:0]  neighbour_head;

  pge_fifo #(
    .WIDTH (120),
    .DEPTH (16)
  ) u_neighbours (
    .clk        (clk),
    .reset      (reset),
    .write      (neighbour_write),
    .push       (neighbour_push),
    .push_data  (neighbour_data),
    .pop        (neighbour_pop),
    .head_valid (neighbour_valid),
    .head_data  (neighbour_head)
  );

  // ===========================================================================
  // Group records
  // ===========================================================================

  // One record per query from the end of its probe until its row is built.
  // The MAC array reads the size at one pointer and the row takes the header
  // at another, since a lane holds at most two queries.
  typedef struct packed {
    logic        partial;
    logic        truncated;
    logic [5:0]  size;
    logic [1:0]  flags;
    logic [11:0] id;
  } group_t;

  group_t      groups [QUERY_SLOTS];
  logic [1:0]  group_write;
  logic [1:0]  group_select;
  logic [1:0]  group_retire_pointer;
  logic        group_take;
  logic        group_retire;
  logic [5:0]  selected_size;
  group_t      retiring;

  always_ff @(posedge clk) begin
    if (probe_done) begin
      groups[group_write[0]] <= '{probe_partial, probe_truncated, probe_size, probe_flags, probe_id};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_write          <= '0;
      group_select         <= '0;
      group_retire_pointer <= '0;
    end else begin
      group_write          <= group_write + 2'(probe_done);
      group_select         <= group_select + 2'(group_take);
      group_retire_pointer <= group_retire_pointer + 2'(group_retire);
    end
  end

  assign selected_size = groups[group_select[0]].size;
  assign retiring = groups[group_retire_pointer[0]];

  // ===========================================================================
  // MAC array and pooling
  // ===========================================================================

  logic                        copy_free;
  logic                        result_valid;
  logic [GROUP_W-1:0]          result_group;
  logic                        result_new;
  logic                        result_end;
  logic [OUT_PAR-1:0][19:0]    result;

  pge_mac_array #(
    .OUT_PAR (OUT_PAR),
    .IN_PAR  (IN_PAR)
  ) u_mac (
    .clk             (clk),
    .reset           (reset),
    .weights         (weights),
    .neighbour_valid (neighbour_valid),
    .neighbour       (neighbour_head),
    .neighbour_pop   (neighbour_pop),
    .group_valid     (group_select != group_write),
    .group_size      (selected_size),
    .group_take      (group_take),
    .copy_free       (copy_free),
    .result_valid    (result_valid),
    .result_group    (result_group),
    .result_new      (result_new),
    .result_end      (result_end),
    .result          (result)
  );

  pge_pool #(
    .POOL_PAR (OUT_PAR)
  ) u_pool (
    .clk             (clk),
    .reset           (reset),
    .scale           (scale),
    .requant_shift   (requant_shift),
    .result_valid    (result_valid),
    .result_group    (result_group),
    .result_new      (result_new),
    .result_end      (result_end),
    .result          (result),
    .copy_free       (copy_free),
    .group_id        (retiring.id),
    .group_flags     (retiring.flags),
    .group_size      (retiring.size),
    .group_truncated (retiring.truncated),
    .group_partial   (retiring.partial),
    .group_retire    (group_retire),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_credit      (row_credit),
    .query_credit    (query_credit)
  );

endmodule
