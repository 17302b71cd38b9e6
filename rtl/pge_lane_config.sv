// =============================================================================
// pge_lane_config.sv    Lane weights and query parameters
// =============================================================================

module pge_lane_config
  import pge_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    cfg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_W-1:0]       cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [15:0][14:0][7:0]  weights,
  output logic [23:0]             seed,
  output logic [2:0]              voxel_shift,
  output logic [2:0][7:0]         grid_max,
  output logic [15:0]             radius,
  output logic [5:0]              k_limit,
  output logic [15:0]             scale,
  output logic [4:0]              requant_shift
);

  logic         config_write;
  logic         frame_start;
  logic [4:0]   word;
  logic [119:0] value;

  assign config_write = cfg_valid & (cfg_data[129:128] == TYPE_CONFIG);
  assign frame_start  = cfg_valid & (cfg_data[129:128] == TYPE_FRAME) & ~cfg_data[0];
  assign word  = cfg_data[4:0];
  assign value = cfg_data[127:8];

  // ===========================================================================
  // Weight rows
  // ===========================================================================

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic             row_clk;
    logic [14:0][7:0] row_weights;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (config_write & (word == 5'(row)))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row_weights <= '0;
      end else begin
        row_weights <= value;
      end
    end

    assign weights[row] = row_weights;
  end

  // ===========================================================================
  // Query parameters, word 17
  // ===========================================================================

  logic [5:0] k_value;

  assign k_value = value[21:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      radius        <= '0;
      k_limit       <= 6'd1;
      scale         <= '0;
      requant_shift <= '0;
    end else if (config_write & (word == WORD_QUERY)) begin
      radius        <= value[15:0];
      scale         <= value[47:32];
      requant_shift <= value[52:48];
      if (k_value == 6'd0) begin
        k_limit <= 6'd1;
      end else if (k_value > 6'd32) begin
        k_limit <= 6'd32;
      end else begin
        k_limit <= k_value;
      end
    end
  end

  // ===========================================================================
  // Frame geometry, word 16
  // ===========================================================================

  logic [23:0]     pending_seed;
  logic [2:0]      pending_shift;
  logic [2:0][7:0] pending_grid_max;
  logic [2:0]      shift_value;

  assign shift_value = value[26:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_seed     <= '0;
      pending_shift    <= 3'd2;
      pending_grid_max <= '1;
    end else if (config_write & (word == WORD_FRAME)) begin
      pending_seed     <= value[23:0];
      pending_grid_max <= {value[55:48], value[47:40], value[39:32]};
      if (shift_value < 3'd2) begin
        pending_shift <= 3'd2;
      end else if (shift_value > 3'd5) begin
        pending_shift <= 3'd5;
      end else begin
        pending_shift <= shift_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seed        <= '0;
      voxel_shift <= 3'd2;
      grid_max    <= '1;
    end else if (frame_start) begin
      seed        <= pending_seed;
      voxel_shift <= pending_shift;
      grid_max    <= pending_grid_max;
    end
  end

endmodule
