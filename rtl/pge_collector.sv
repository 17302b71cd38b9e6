// =============================================================================
// pge_collector.sv    Row buffers and output arbiter
// =============================================================================

module pge_collector
  import pge_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Rows from the lanes
  input  logic [7:0]       lane_row_valid,
  input  logic [ROW_W-1:0] lane_row_data [8],
  output logic [7:0]       lane_row_credit,

  // Output skid buffer
  output logic             out_valid,
  input  logic             out_ready,
  output logic [ROW_W-1:0] out_data,
  input  logic             out_occupied,

  output logic             idle
);

  logic [ROW_W-1:0] entry [8][2];
  logic [1:0]       write_select [8];
  logic [1:0]       read_select [8];
  logic [1:0]       count [8];

  logic [7:0]       occupied;
  logic [7:0]       after_last;
  logic [7:0]       upper;
  logic [7:0]       pool;
  logic [7:0]       below;
  logic [7:0]       pick;
  logic [7:0]       pop;

  // Two entries per lane, written straight from the lane pins through their
  // own clock gates, so the long wire from the partition ends at a flop.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic             entry_clock;
      logic [ROW_W-1:0] stored;

      pge_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_row_valid[l] & write_select[l][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= lane_row_data[l];
      end

      assign entry[l][e] = stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset) begin
        write_select[l] <= 2'b01;
        read_select[l]  <= 2'b01;
        count[l]        <= 2'd0;
      end else begin
        if (lane_row_valid[l]) begin
          write_select[l] <= {write_select[l][0], write_select[l][1]};
        end
        if (pop[l]) begin
          read_select[l] <= {read_select[l][0], read_select[l][1]};
        end
        count[l] <= count[l] + {1'b0, lane_row_valid[l]} - {1'b0, pop[l]};
      end
    end
  end

  // Bit i is set when any bit below i is set
  function automatic logic [7:0] any_below(input logic [7:0] vector);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = (vector & ((8'd1 << i) - 8'd1)) != 8'h00;
    end
    return result;
  endfunction

  // Round robin to the output
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      occupied[l] = count[l] != 2'd0;
    end
  end

  assign upper     = occupied & after_last;
  assign pool      = (upper != 8'h00) ? upper : occupied;
  assign below     = any_below(pool);
  assign pick      = pool & ~below;
  assign out_valid = occupied != 8'h00;
  assign pop       = out_ready ? pick : 8'h00;

  always_comb begin
    out_data = '0;
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < 2; e++) begin
        out_data = out_data | (entry[l][e] & {ROW_W{pick[l] & read_select[l][e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (out_ready & out_valid) begin
      after_last <= below;
    end
  end

  // Row credits
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_row_credit <= '0;
    end else begin
      lane_row_credit <= pop;
    end
  end

  // Idle when no row is held
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (occupied == 8'h00) & ~out_occupied;
    end
  end

endmodule
