// =============================================================================
// pge_dispatcher.sv    Query port control and lane dispatch
// =============================================================================

module pge_dispatcher
  import pge_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Query port
  input  logic               query_start,
  input  logic               port_valid,
  input  logic [QUERY_W-1:0] port_data,
  input  logic               port_ready,
  output logic               port_ready_next,

  // Query bus
  output logic [7:0]         lane_query_valid,
  output logic [QUERY_W-1:0] lane_query_data,
  input  logic [7:0]         lane_query_credit,

  output logic               idle
);

  localparam int DEPTH  = 2;
  localparam int PLACES = 8 * QUERY_SLOTS + DEPTH;

  logic             start;
  logic             port_open;
  logic             port_closed;
  logic             port_open_next;
  logic             port_last;
  logic [4:0]       room;
  logic [4:0]       returned;
  logic [4:0]       incoming;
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

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------

  // Port open from the start of the query phase to the last query
  assign port_last      = port_valid & port_data[31];
  assign port_open_next = start | (port_open & ~port_last);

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
      end else if (port_last) begin
        port_closed <= 1'b1;
      end
    end
  end

  // Places left in the buffer and the lane slots. A credit frees a place and
  // a beat in the pin registers takes one.
  always_comb begin
    returned = 5'd0;
    for (int l = 0; l < 8; l++) begin
      returned = returned + 5'(credit[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 5'(PLACES);
    end else begin
      room <= room - 5'(port_valid) + returned;
    end
  end

  // The pin ready register acts one cycle late, so it stays high only while a
  // place is left after the beat in the pin registers and the beat that may
  // be taken in this cycle.
  assign incoming        = 5'(port_valid) + 5'(port_ready);
  assign port_ready_next = port_open_next & (room > incoming);

  // ---------------------------------------------------------------------------
  // Query buffer
  // ---------------------------------------------------------------------------

  logic [QUERY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [1:0]         count;
  logic               head_valid;
  logic [QUERY_W-1:0] head;

  // The room count keeps the buffer from overflowing. A beat can arrive at a
  // full buffer only when a lane slot is free, so the head leaves in the
  // same cycle.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clock;
    logic [QUERY_W-1:0] stored;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid & write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= port_data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 2'd0;
    end else begin
      if (port_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (dispatch) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 2'(port_valid) - 2'(dispatch);
    end
  end

  always_comb begin
    head_valid = count != 2'd0;
    head       = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {QUERY_W{read_select[e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Lane dispatch
  // ---------------------------------------------------------------------------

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
  assign upper    = slot_free & after_last;
  assign pool     = (upper != 8'h00) ? upper : slot_free;
  assign below    = any_below(pool);
  assign pick     = pool & ~below;
  assign dispatch = head_valid & (slot_free != 8'h00);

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
    lane_query_data <= head;
  end

  // Front end idle after the last query
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= port_closed & ~head_valid & (lane_query_valid == 8'h00) & (&slots_home);
    end
  end

endmodule
