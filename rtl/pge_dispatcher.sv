// =============================================================================
// pge_dispatcher.sv    Query port control and lane dispatch
// =============================================================================

module pge_dispatcher
  import pge_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Query port
  input  logic               query_start,
  input  logic               port_accept,
  input  logic               port_last,
  output logic               port_enable,

  // Queries from the skid buffer
  input  logic               query_valid,
  output logic               query_ready,
  input  logic [QUERY_W-1:0] query_data,
  input  logic               query_occupied,

  // Query bus
  output logic [7:0]         lane_query_valid,
  output logic [QUERY_W-1:0] lane_query_data,
  input  logic [7:0]         lane_query_credit,

  output logic               idle
);

  logic             start;
  logic             port_open;
  logic             port_closed;
  logic             port_open_next;
  logic [7:0]       credit;
  logic [1:0]       slots [8];
  logic [7:0]       after_last;
  logic [7:0]       slot_free;
  logic [7:0]       slots_home;
  logic [7:0]       upper;
  logic [7:0]       pool;
  logic [7:0]       below;
  logic [7:0]       pick;
  logic             dispatch;

  // Port open from the start of the query phase to the last query
  assign port_open_next = start | (port_open & ~(port_accept & port_last));
  assign port_enable    = port_open_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      start       <= 1'b0;
      port_open   <= 1'b0;
      port_closed <= 1'b0;
    end else begin
      start     <= query_start;
      port_open <= port_open_next;
      if (start) begin
        port_closed <= 1'b0;
      end else if (port_accept & port_last) begin
        port_closed <= 1'b1;
      end
    end
  end

  // Lane slots
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      slot_free[l]  = slots[l] != 2'd0;
      slots_home[l] = slots[l] == 2'(QUERY_SLOTS);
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

  // Round robin over lanes with a free slot
  assign upper       = slot_free & after_last;
  assign pool        = (upper != 8'h00) ? upper : slot_free;
  assign below       = any_below(pool);
  assign pick        = pool & ~below;
  assign query_ready = slot_free != 8'h00;
  assign dispatch    = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit           <= '0;
      after_last       <= '0;
      lane_query_valid <= '0;
    end else begin
      credit           <= lane_query_credit;
      lane_query_valid <= dispatch ? pick : 8'h00;
      if (dispatch) begin
        after_last <= below;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset) begin
        slots[l] <= 2'(QUERY_SLOTS);
      end else begin
        slots[l] <= slots[l] - {1'b0, dispatch & pick[l]} + {1'b0, credit[l]};
      end
    end
  end

  // The query data register needs no enable, because a lane samples it only
  // with its own valid.
  always_ff @(posedge clk) begin
    lane_query_data <= query_data;
  end

  // Front end idle after the last query
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= port_closed & ~query_occupied & (lane_query_valid == 8'h00) & (&slots_home);
    end
  end

endmodule
