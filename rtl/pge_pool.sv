// =============================================================================
// pge_pool.sv    Max pooling, requantization and output row
// =============================================================================

module pge_pool
  import pge_pkg::*;
#(
  parameter int POOL_PAR = pge_pkg::OUT_PAR,
  parameter int GROUP_W  = (16 / POOL_PAR > 1) ? $clog2(16 / POOL_PAR) : 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [15:0]                   scale,
  input  logic [4:0]                    requant_shift,

  input  logic                          result_valid,
  input  logic [GROUP_W-1:0]            result_group,
  input  logic                          result_new,
  input  logic                          result_end,
  input  logic [POOL_PAR-1:0][19:0]     result,
  output logic                          copy_free,

  input  logic [11:0]                   group_id,
  input  logic [1:0]                    group_flags,
  input  logic [5:0]                    group_size,
  input  logic                          group_truncated,
  input  logic                          group_partial,
  output logic                          group_retire,

  output logic                          row_valid,
  output logic [ROW_W-1:0]              row_data,
  input  logic                          row_credit,
  output logic                          query_credit
);

  localparam int OUT_STEPS = 16 / POOL_PAR;

  // ===========================================================================
  // Max pooling
  // ===========================================================================

  logic [15:0][19:0] pooled;
  logic [15:0][19:0] pooled_next;

  always_comb begin
    pooled_next = pooled;
    for (int g = 0; g < OUT_STEPS; g++) begin
      for (int o = 0; o < POOL_PAR; o++) begin
        if (result_valid & (result_group == GROUP_W'(g))) begin
          if (result_new | ($signed(result[o]) > $signed(pooled[g * POOL_PAR + o]))) begin
            pooled_next[g * POOL_PAR + o] = result[o];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pooled <= pooled_next;
  end

  // ===========================================================================
  // Pooled copy
  // ===========================================================================

  // The copy frees the pooling registers for the next group at once, and is
  // drained one channel per cycle into the requantizer.
  logic [15:0][19:0] copy;
  logic              copy_busy;
  logic [3:0]        channel;
  logic              row_owned;
  logic              row_full;
  logic              issue;

  assign issue = copy_busy & ((channel != 4'd0) | ~row_owned);
  assign copy_free = ~copy_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_busy <= 1'b0;
      channel   <= '0;
    end else if (result_end) begin
      copy_busy <= 1'b1;
      channel   <= '0;
    end else if (issue) begin
      copy_busy <= (channel != 4'd15);
      channel   <= channel + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_end) begin
      copy <= pooled_next;
    end else if (issue) begin
      copy <= {20'd0, copy[15:1]};
    end
  end

  // ===========================================================================
  // Requantization
  // ===========================================================================

  logic [3:0]                  nibble_valid;
  logic [3:0]                  nibble_last;
  logic signed [3:0][24:0]     part;
  logic signed [1:0][28:0]     pair;
  logic signed [35:0]          total;
  logic                        round_up;
  logic [4:0]                  pre_shift;
  logic signed [35:0]          shifted;
  logic signed [10:0]          near;
  logic                        above;
  logic                        below;
  logic signed [11:0]          rounded;
  logic [7:0]                  feature;
  logic                        feature_valid;
  logic                        feature_last;

  // The product is built from four nibbles of the scale and summed over two
  // stages, so no stage holds more than a short multiply or one adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      nibble_valid <= '0;
      nibble_last  <= '0;
    end else begin
      nibble_valid <= {nibble_valid[2:0], issue};
      nibble_last  <= {nibble_last[2:0], issue & (channel == 4'd15)};
    end
  end

  assign feature_valid = nibble_valid[3];
  assign feature_last  = nibble_last[3];

  // Nibble products
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      part[n] <= $signed(copy[0]) * $signed({1'b0, scale[4*n +: 4]});
    end
  end

  // Pair sums
  always_ff @(posedge clk) begin
    pair[0] <= (29'($signed(part[1])) <<< 4) + 29'($signed(part[0]));
    pair[1] <= (29'($signed(part[3])) <<< 4) + 29'($signed(part[2]));
  end

  // Product
  always_ff @(posedge clk) begin
    total <= (36'($signed(pair[1])) <<< 8) + 36'($signed(pair[0]));
  end

  // Rounding by half an output step is done as a shift by one place less,
  // an increment and a last shift by one, to keep a wide adder off this path.
  always_ff @(posedge clk) begin
    round_up  <= (requant_shift != 5'd0);
    pre_shift <= (requant_shift == 5'd0) ? 5'd0 : requant_shift - 5'd1;
  end

  assign shifted = total >>> pre_shift;

  always_ff @(posedge clk) begin
    near  <= shifted[10:0];
    above <= ~shifted[35] & (shifted[34:10] != '0);
    below <= shifted[35] & (shifted[34:10] != '1);
  end

  // Round and saturate
  assign rounded = round_up ? ((12'(near) + 12'sd1) >>> 1) : 12'(near);

  always_comb begin
    if (group_size == 6'd0) begin
      feature = 8'd0;
    end else if (above) begin
      feature = 8'h7f;
    end else if (below) begin
      feature = 8'h80;
    end else if (rounded > 12'sd127) begin
      feature = 8'h7f;
    end else if (rounded < -12'sd128) begin
      feature = 8'h80;
    end else begin
      feature = rounded[7:0];
    end
  end

  // ===========================================================================
  // Output row
  // ===========================================================================

  logic [1:0] row_credits;
  logic       send;

  assign send = row_full & (row_credits != 2'd0);
  assign group_retire = feature_valid & feature_last;

  // Channel 0 leaves the requantizer first and ends in the lowest byte
  always_ff @(posedge clk) begin
    if (feature_valid) begin
      row_data[127:0] <= {feature, row_data[127:8]};
    end
    if (group_retire) begin
      row_data[144:128] <= {group_partial, group_truncated, (group_size == 6'd0), group_flags, group_id};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_owned    <= 1'b0;
      row_full     <= 1'b0;
      row_credits  <= 2'(ROW_CREDITS);
      row_valid    <= 1'b0;
      query_credit <= 1'b0;
    end else begin
      if (issue & (channel == 4'd0)) begin
        row_owned <= 1'b1;
      end else if (send) begin
        row_owned <= 1'b0;
      end
      if (group_retire) begin
        row_full <= 1'b1;
      end else if (send) begin
        row_full <= 1'b0;
      end
      row_credits  <= row_credits - 2'(send) + 2'(row_credit);
      row_valid    <= send;
      query_credit <= send;
    end
  end

endmodule
