// =============================================================================
// bank_latency_tb.sv    Uncontended read latency of every bank
// =============================================================================

module bank_latency_tb;

  localparam int   CENTRE       = 20;
  localparam int   QUERIES      = 8;
  localparam int   MAX_CYCLES   = 40000;
  localparam int   FIFO_DEPTH   = 64;

  // ---------------------------------------------------------------------------
  // Clock, reset and engine
  // ---------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic [129:0] ingest_data  = '0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [43:0]  query_data   = '0;
  logic         query_valid  = 1'b0;
  logic         query_ready;
  logic [144:0] group_data;
  logic         group_valid;
  logic [35:0]  scan_out;

  always #0.5ns clk = ~clk;

  pge_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingest_data  (ingest_data),
    .ingest_valid (ingest_valid),
    .ingest_ready (ingest_ready),
    .query_data   (query_data),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .group_data   (group_data),
    .group_valid  (group_valid),
    .group_ready  (1'b1),
    .scan_en      (1'b0),
    .scan_in      (36'b0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Probe points
  // ---------------------------------------------------------------------------

  // Cycle 0 is the lane request register behind lane_req_*, cycle N the lane
  // input register that takes lane_rsp_* at the pins of the same partition.
  logic [7:0] request_valid;
  logic [2:0] request_bank [8];
  logic [7:0] response_valid;

  `define PROBE_LANE(i) \
    assign request_valid[i]  = dut.u_bank_``i.lane_req_valid; \
    assign request_bank[i]   = dut.u_bank_``i.lane_req_data[2:0]; \
    assign response_valid[i] = dut.u_bank_``i.rsp_valid_pin;

  `PROBE_LANE(0)
  `PROBE_LANE(1)
  `PROBE_LANE(2)
  `PROBE_LANE(3)
  `PROBE_LANE(4)
  `PROBE_LANE(5)
  `PROBE_LANE(6)
  `PROBE_LANE(7)

  `undef PROBE_LANE

  // ---------------------------------------------------------------------------
  // Hash of section 3.2 with seed 0
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] bank_of(logic [7:0] kx, logic [7:0] ky, logic [7:0] kz);
    return kx[2:0] ^ {ky[1:0], ky[2]} ^ {kz[0], kz[2:1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Latency per request
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int issue_cycle [8][FIFO_DEPTH];
  int issue_bank  [8][FIFO_DEPTH];
  int head        [8];
  int tail        [8];
  int latency_min [8];
  int latency_max [8];
  int requests    [8];
  int errors      = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      head[i]        = 0;
      tail[i]        = 0;
      latency_min[i] = 1 << 30;
      latency_max[i] = 0;
      requests[i]    = 0;
    end
  end

  // Responses of one lane return in the order of its requests
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (response_valid[i]) begin
          if (head[i] == tail[i]) begin
            $display("ERROR lane %0d: response with no request", i);
            errors = errors + 1;
          end else begin
            automatic int bank    = issue_bank[i][head[i] % FIFO_DEPTH];
            automatic int latency = cycle - issue_cycle[i][head[i] % FIFO_DEPTH];
            head[i] = head[i] + 1;
            requests[bank] = requests[bank] + 1;
            if (latency < latency_min[bank]) begin
              latency_min[bank] = latency;
            end
            if (latency > latency_max[bank]) begin
              latency_max[bank] = latency;
            end
          end
        end
        if (request_valid[i]) begin
          issue_cycle[i][tail[i] % FIFO_DEPTH] = cycle;
          issue_bank[i][tail[i] % FIFO_DEPTH]  = int'(request_bank[i]);
          tail[i] = tail[i] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Driven and sampled on the falling edge, away from the engine's own edge
  task automatic send_beat(logic [1:0] kind, logic [127:0] payload);
    logic taken;
    @(negedge clk);
    ingest_data  = {kind, payload};
    ingest_valid = 1'b1;
    do begin
      taken = ingest_ready;
      @(negedge clk);
    end while (!taken);
    ingest_valid = 1'b0;
  endtask

  task automatic send_query(logic last, logic [11:0] id);
    logic [9:0] position;
    logic       taken;
    position = 10'(CENTRE * 4 + 2);
    @(negedge clk);
    query_data  = {id, last, 1'b0, position, position, position};
    query_valid = 1'b1;
    do begin
      taken = query_ready;
      @(negedge clk);
    end while (!taken);
    query_valid = 1'b0;
  endtask

  int bound = 8;
  int found [8];

  initial begin
    logic [7:0]  key [3];
    logic [2:0]  bank;
    logic [9:0]  point [3];
    bit          same;
    void'($value$plusargs("bound=%d", bound));

    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // K of 32 and the largest radius, so every stored point is read
    send_beat(2'd2, {98'b0, 6'd32, 16'hFFFF, 8'd0} | (128'd17));
    send_beat(2'd3, 128'd0);

    // First voxel of each bank around the centre, one point each
    for (int b = 0; b < 8; b++) begin
      found[b] = 0;
    end
    for (int dz = -1; dz <= 1; dz++) begin
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dx = -1; dx <= 1; dx++) begin
          key[0] = 8'(CENTRE + dx);
          key[1] = 8'(CENTRE + dy);
          key[2] = 8'(CENTRE + dz);
          bank   = bank_of(key[0], key[1], key[2]);
          if (found[bank] == 0) begin
            found[bank] = 1;
            for (int a = 0; a < 3; a++) begin
              point[a] = {key[a], 2'b01};
            end
            send_beat(2'd1, {104'b0, key[2], key[1], key[0]});
            send_beat(2'd0, {96'h0102030405060708090A0B0C, 2'b00, point[2], point[1], point[0]});
          end
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (found[b] == 0) begin
        $display("ERROR bank %0d holds no voxel", b);
        errors = errors + 1;
      end
    end
    send_beat(2'd3, 128'd1);

    // One query at a time, so no two lanes meet in the crossbar
    for (int q = 0; q < QUERIES; q++) begin
      send_query(q == QUERIES - 1, 12'(q));
      while (!group_valid) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    repeat (50) @(posedge clk);

    // Report
    same = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (requests[b] == 0) begin
        $display("bank %0d latency none", b);
        errors = errors + 1;
      end else begin
        $display("bank %0d latency %0d", b, latency_max[b]);
        if (latency_min[b] != latency_max[b]) begin
          $display("ERROR bank %0d: latency from %0d to %0d over %0d requests",
                   b, latency_min[b], latency_max[b], requests[b]);
          errors = errors + 1;
        end
        if (latency_max[b] != latency_max[0]) begin
          same = 1'b0;
        end
        if (latency_max[b] > bound) begin
          $display("ERROR bank %0d: latency %0d above the bound of %0d", b, latency_max[b], bound);
          errors = errors + 1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      $display("bank %0d requests %0d", b, requests[b]);
    end
    if (!same) begin
      $display("ERROR latencies differ between banks");
      errors = errors + 1;
    end
    for (int i = 0; i < 8; i++) begin
      if (head[i] != tail[i]) begin
        $display("ERROR lane %0d: %0d requests without a response", i, tail[i] - head[i]);
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("BANK LATENCY PASS");
    end else begin
      $display("BANK LATENCY FAIL");
    end
    $finish(0);
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle >= MAX_CYCLES) begin
      $display("ERROR no progress after %0d cycles", cycle);
      $display("BANK LATENCY FAIL");
      $finish(0);
    end
  end

endmodule
