// =============================================================================
// pge_mac_array.sv    Shared INT8 layer over the neighbour stream
// =============================================================================

module pge_mac_array #(
  parameter int OUT_PAR = pge_pkg::OUT_PAR,
  parameter int IN_PAR  = pge_pkg::IN_PAR,
  parameter int GROUP_W = (16 / OUT_PAR > 1) ? $clog2(16 / OUT_PAR) : 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [15:0][14:0][7:0]        weights,

  input  logic                          neighbour_valid,
  input  logic [14:0][7:0]              neighbour,
  output logic                          neighbour_pop,

  input  logic                          group_valid,
  input  logic [5:0]                    group_size,
  output logic                          group_take,
  input  logic                          copy_free,

  output logic                          result_valid,
  output logic [GROUP_W-1:0]            result_group,
  output logic                          result_new,
  output logic                          result_end,
  output logic [OUT_PAR-1:0][19:0]      result
);

  localparam int OUT_STEPS = 16 / OUT_PAR;
  localparam int IN_STEPS  = 15 / IN_PAR;
  localparam int STEP_W    = (IN_STEPS > 1) ? $clog2(IN_STEPS) : 1;

  // ===========================================================================
  // Step sequencer
  // ===========================================================================

  logic [STEP_W-1:0]   in_step;
  logic [GROUP_W-1:0]  out_step;
  logic [5:0]          done_count;
  logic                at_start;
  logic                neighbour_last;
  logic                complete;
  logic                closing;
  logic                end_allowed;
  logic                marker;
  logic                step;
  logic                attach;

  logic                select_valid;
  logic                select_first;
  logic                select_last;
  logic [GROUP_W-1:0]  select_group;
  logic                select_new;
  logic                select_end;

  logic                product_valid;
  logic                product_first;
  logic                product_last;
  logic [GROUP_W-1:0]  product_group;
  logic                product_new;
  logic                product_end;

  assign at_start       = (in_step == '0) & (out_step == '0);
  assign neighbour_last = (in_step == STEP_W'(IN_STEPS - 1)) & (out_step == GROUP_W'(OUT_STEPS - 1));
  assign complete       = group_valid & (done_count == group_size);
  assign closing        = group_valid & (done_count + 6'd1 == group_size);

  // One group end at a time may be on its way to the pooled copy
  assign end_allowed = copy_free & ~select_end & ~product_end & ~result_end;

  // A group closes on the last step of its last neighbour, or on its own
  // slot when the probe finished after that neighbour had left.
  assign step   = neighbour_valid & ~(at_start & complete);
  assign marker = at_start & complete & end_allowed;
  assign attach = step & neighbour_last & closing & end_allowed;

  assign group_take    = marker | attach;
  assign neighbour_pop = step & neighbour_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_step    <= '0;
      out_step   <= '0;
      done_count <= '0;
    end else begin
      if (step) begin
        if (in_step == STEP_W'(IN_STEPS - 1)) begin
          in_step  <= '0;
          out_step <= (out_step == GROUP_W'(OUT_STEPS - 1)) ? '0 : out_step + GROUP_W'(1);
        end else begin
          in_step  <= in_step + STEP_W'(1);
        end
      end
      if (group_take) begin
        done_count <= '0;
      end else if (neighbour_pop) begin
        done_count <= done_count + 6'd1;
      end
    end
  end

  // ===========================================================================
  // Operand select
  // ===========================================================================

  logic [IN_PAR-1:0][7:0]               operand;
  logic [OUT_PAR-1:0][IN_PAR-1:0][7:0]  weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_end   <= 1'b0;
    end else begin
      select_valid <= step;
      select_end   <= group_take;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= (in_step == '0);
    select_last  <= (in_step == STEP_W'(IN_STEPS - 1));
    select_group <= out_step;
    select_new   <= (done_count == 6'd0);
    for (int k = 0; k < IN_PAR; k++) begin
      operand[k] <= neighbour[int'(in_step) * IN_PAR + k];
      for (int o = 0; o < OUT_PAR; o++) begin
        weight[o][k] <= weights[int'(out_step) * OUT_PAR + o][int'(in_step) * IN_PAR + k];
      end
    end
  end

  // ===========================================================================
  // Multiply
  // ===========================================================================

  logic [OUT_PAR-1:0][IN_PAR-1:0][15:0] product;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_end   <= 1'b0;
    end else begin
      product_valid <= select_valid;
      product_end   <= select_end;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= select_first;
    product_last  <= select_last;
    product_group <= select_group;
    product_new   <= select_new;
    for (int o = 0; o < OUT_PAR; o++) begin
      for (int k = 0; k < IN_PAR; k++) begin
        product[o][k] <= $signed(operand[k]) * $signed(weight[o][k]);
      end
    end
  end

  // ===========================================================================
  // Accumulate
  // ===========================================================================

  logic [OUT_PAR-1:0][19:0] sum;

  always_comb begin
    for (int o = 0; o < OUT_PAR; o++) begin
      sum[o] = result[o] & {20{~product_first}};
      for (int k = 0; k < IN_PAR; k++) begin
        sum[o] = sum[o] + 20'($signed(product[o][k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_end   <= 1'b0;
    end else begin
      result_valid <= product_valid & product_last;
      result_end   <= product_end;
    end
  end

  always_ff @(posedge clk) begin
    result_group <= product_group;
    result_new   <= product_new;
    if (product_valid) begin
      result <= sum;
    end
  end

endmodule
