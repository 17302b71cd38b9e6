// =============================================================================
// pge_crossbar.sv    Lane to bank request and response crossbar
// =============================================================================

module pge_crossbar
  import pge_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Lane side
  input  logic [7:0]       lane_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_W-1:0] lane_req_data [8],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       lane_req_credit,
  output logic [7:0]       lane_rsp_valid,
  output logic [RSP_W-1:0] lane_rsp_data [8],

  // Bank side
  output logic [7:0]       bank_req_valid,
  output logic [REQ_W-1:0] bank_req_data [8],
  input  logic [7:0]       bank_rsp_valid,
  input  logic [RSP_W-1:0] bank_rsp_data [8],

  output logic             idle
);

  localparam int DEPTH = REQUEST_CREDITS;

  // Request bits 30:25 are always zero, so they are neither stored nor
  // registered. The request register of bank b also leaves out the bank
  // field, which can only be b.
  localparam int QUEUED_W  = REQ_W - 6;
  localparam int FORWARD_W = QUEUED_W - 3;

  // A grant in cycle 2 meets its response in the response input register of
  // cycle 6, so the grant is carried through five registers.
  localparam int RETURN_STAGES = 5;

  // ---------------------------------------------------------------------------
  // Lane queues (cycle 1)
  // ---------------------------------------------------------------------------

  logic [QUEUED_W-1:0] entry [8][DEPTH];
  logic [DEPTH-1:0]    write_select [8];
  logic [DEPTH-1:0]    read_select [8];
  logic [2:0]          count [8];
  logic [7:0]          head_valid;
  logic [QUEUED_W-1:0] head [8];
  logic [2:0]          head_bank [8];
  logic [7:0]          granted;

  // Entries are written straight from the lane pins through their own clock
  // gates, so the long wire from the partition ends at a flop.
  for (genvar l = 0; l < 8; l++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                entry_clock;
      logic [QUEUED_W-1:0] stored;

      pge_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_req_valid[l] & write_select[l][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= {lane_req_data[l][31], lane_req_data[l][24:0]};
      end

      assign entry[l][e] = stored;
    end
  end

  // One-hot pointers
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (reset) begin
        write_select[l] <= DEPTH'(1);
        read_select[l]  <= DEPTH'(1);
        count[l]        <= 3'd0;
      end else begin
        if (lane_req_valid[l]) begin
          write_select[l] <= {write_select[l][DEPTH-2:0], write_select[l][DEPTH-1]};
        end
        if (granted[l]) begin
          read_select[l] <= {read_select[l][DEPTH-2:0], read_select[l][DEPTH-1]};
        end
        count[l] <= count[l] + {2'd0, lane_req_valid[l]} - {2'd0, granted[l]};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_valid[l] = count[l] != 3'd0;
      head[l]       = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head[l] = head[l] | (entry[l][e] & {QUEUED_W{read_select[l][e]}});
      end
      head_bank[l] = head[l][2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbiters and request registers (cycle 2)
  // ---------------------------------------------------------------------------

  logic [7:0]           request [8];
  logic [7:0]           grant [8];
  logic [7:0]           after_last [8];
  logic [7:0]           upper [8];
  logic [7:0]           pool [8];
  logic [7:0]           below [8];
  logic [FORWARD_W-1:0] selected [8];

  // Bit i is set when any bit below i is set
  function automatic logic [7:0] any_below(input logic [7:0] vector);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = (vector & ((8'd1 << i) - 8'd1)) != 8'h00;
    end
    return result;
  endfunction

  // Round robin from the lane after the one granted last
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 8; l++) begin
        request[b][l] = head_valid[l] & (head_bank[l] == 3'(b));
      end
      upper[b] = request[b] & after_last[b];
      pool[b]  = (upper[b] != 8'h00) ? upper[b] : request[b];
      below[b] = any_below(pool[b]);
      grant[b] = pool[b] & ~below[b];
    end
  end

  always_comb begin
    granted = 8'h00;
    for (int b = 0; b < 8; b++) begin
      granted = granted | grant[b];
    end
  end

  // Request mux
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      selected[b] = '0;
      for (int l = 0; l < 8; l++) begin
        selected[b] = selected[b] | (head[l][QUEUED_W-1:3] & {FORWARD_W{grant[b][l]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset) begin
        after_last[b]     <= 8'h00;
        bank_req_valid[b] <= 1'b0;
      end else begin
        bank_req_valid[b] <= request[b] != 8'h00;
        // The lanes below the grant are those below the lowest request
        if (request[b] != 8'h00) begin
          after_last[b] <= below[b];
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_request
    logic                 request_clock;
    logic [FORWARD_W-1:0] stored;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (request[b] != 8'h00),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      stored <= selected[b];
    end

    assign bank_req_data[b] = {stored[FORWARD_W-1], 6'd0, stored[FORWARD_W-2:0], 3'(b)};
  end

  // An entry is freed at its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_req_credit <= '0;
    end else begin
      lane_req_credit <= granted;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant delay to the response mux
  // ---------------------------------------------------------------------------

  logic [7:0] return_valid [RETURN_STAGES];
  logic [2:0] return_bank [RETURN_STAGES][8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < RETURN_STAGES; s++) begin
      if (reset) begin
        return_valid[s] <= '0;
      end else if (s == 0) begin
        return_valid[s] <= granted;
      end else begin
        return_valid[s] <= return_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      return_bank[0][l] <= head_bank[l];
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_bank[s][l] <= return_bank[s-1][l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response input registers (cycle 6) and lane response registers (cycle 7)
  // ---------------------------------------------------------------------------

  logic [7:0]       rsp_valid;
  logic [RSP_W-1:0] rsp_data [8];
  logic [7:0]       source [8];
  logic [7:0]       returning;
  logic [RSP_W-1:0] returned [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      rsp_data[b] <= bank_rsp_data[b];
    end
  end

  // Response mux
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      source[l]    = 8'(1) << return_bank[RETURN_STAGES-1][l];
      returning[l] = return_valid[RETURN_STAGES-1][l] & ((source[l] & rsp_valid) != 8'h00);
      returned[l]  = '0;
      for (int b = 0; b < 8; b++) begin
        returned[l] = returned[l] | (rsp_data[b] & {RSP_W{source[l][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_rsp_valid <= '0;
    end else begin
      lane_rsp_valid <= returning;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane_response
    logic             response_clock;
    logic [RSP_W-1:0] stored;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid[RETURN_STAGES-1][l]),
      .test_enable (scan_en),
      .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
      stored <= returned[l];
    end

    assign lane_rsp_data[l] = stored;
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  logic busy;

  always_comb begin
    busy = (head_valid != 8'h00) | (bank_req_valid != 8'h00) | (rsp_valid != 8'h00);
    busy = busy | (lane_rsp_valid != 8'h00);
    for (int s = 0; s < RETURN_STAGES; s++) begin
      busy = busy | (return_valid[s] != 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~busy;
    end
  end

endmodule
