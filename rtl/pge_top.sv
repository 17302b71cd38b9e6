// =============================================================================
// pge_top.sv    Point grouping engine top level
// =============================================================================

module pge_top
  import pge_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BEAT_W-1:0]  ingest_data,
  input  logic               ingest_valid,
  output logic               ingest_ready,
  input  logic [QUERY_W-1:0] query_data,
  input  logic               query_valid,
  output logic               query_ready,
  output logic [ROW_W-1:0]   group_data,
  output logic               group_valid,
  input  logic               group_ready,
  input  logic               scan_en,
  input  logic [35:0]        scan_in,
  output logic [35:0]        scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic [3:0] column_rst_n;
  logic       reset;
  logic       started;
  logic       port_close;

  pge_reset_pipeline u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .column_rst_n (column_rst_n),
    .reset        (reset),
    .started      (started)
  );

  // The port registers take rst_n from its pin, so that the ports close at
  // the first edge of a reset.
  assign port_close = ~rst_n;

  // ---------------------------------------------------------------------------
  // Ingest and load bus
  // ---------------------------------------------------------------------------

  logic              beat_valid;
  logic              beat_ready;
  logic [BEAT_W-1:0] beat_data;
  logic [7:0]        root_load_valid;
  logic [BEAT_W-1:0] root_load_data;
  logic [7:0]        load_valid;
  logic [BEAT_W-1:0] load_data [4];
  logic [7:0]        load_credit;
  logic [7:0]        load_credit_tap;
  logic              query_start;
  logic              engine_idle;

  pge_skid_buffer #(
    .WIDTH (BEAT_W)
  ) u_ingest_skid (
    .clk       (clk),
    .reset     (reset),
    .in_close  (port_close),
    .out_close (1'b0),
    .scan_en   (scan_en),
    .enable    (started),
    .in_valid  (ingest_valid),
    .in_ready  (ingest_ready),
    .in_data   (ingest_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .occupied  ()
  );

  pge_decoder u_decoder (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .load_valid  (root_load_valid),
    .load_data   (root_load_data),
    .load_credit (load_credit_tap),
    .query_start (query_start),
    .engine_idle (engine_idle)
  );

  // Column taps, banks c and c+4 share column c
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid      <= '0;
      load_credit_tap <= '0;
    end else begin
      load_valid      <= root_load_valid;
      load_credit_tap <= load_credit;
    end
  end

  // A column tap loads only for the beats of its own two banks
  for (genvar c = 0; c < 4; c++) begin : g_load_tap
    logic              tap_clock;
    logic [BEAT_W-1:0] stored;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (root_load_valid[c] | root_load_valid[c+4]),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      stored <= root_load_data;
    end

    assign load_data[c] = stored;
  end

  // ---------------------------------------------------------------------------
  // Query port and dispatcher
  // ---------------------------------------------------------------------------

  logic               query_taken;
  logic               query_pin_valid;
  logic [QUERY_W-1:0] query_pin_data;
  logic               query_ready_next;
  logic [7:0]         lane_query_valid;
  logic [QUERY_W-1:0] lane_query_data;
  logic [7:0]         lane_query_credit;
  logic               dispatcher_idle;

  // Pin registers, fenced at the north edge by their query_ prefix. Every
  // cycle is captured, and the dispatcher sees a taken beat one cycle later.
  // The valid register needs no reset, because ready is low from the first
  // edge of a reset, and a query taken at that edge is dropped with it.
  assign query_taken = query_valid & query_ready;

  always_ff @(posedge clk) begin
    query_pin_valid <= query_taken;
    query_pin_data  <= query_data;
  end

  // Ready falls right after the last query is taken, because the dispatcher
  // closes the port only a cycle later.
  always_ff @(posedge clk) begin
    if (reset | port_close) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= query_ready_next & ~(query_taken & query_data[31]);
    end
  end

  pge_dispatcher u_dispatcher (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .query_start       (query_start),
    .port_valid        (query_pin_valid),
    .port_data         (query_pin_data),
    .port_ready        (query_ready),
    .port_ready_next   (query_ready_next),
    .lane_query_valid  (lane_query_valid),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit),
    .idle              (dispatcher_idle)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [7:0]       lane_req_valid;
  logic [REQ_W-1:0] lane_req_data [8];
  logic [7:0]       lane_req_credit;
  logic [7:0]       lane_rsp_valid;
  logic [RSP_W-1:0] lane_rsp_data [8];
  logic [7:0]       bank_req_valid;
  logic [REQ_W-1:0] bank_req_data [8];
  logic [7:0]       bank_rsp_valid;
  logic [RSP_W-1:0] bank_rsp_data [8];
  logic             crossbar_idle;

  pge_crossbar u_crossbar (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_req_valid  (lane_req_valid),
    .lane_req_data   (lane_req_data),
    .lane_req_credit (lane_req_credit),
    .lane_rsp_valid  (lane_rsp_valid),
    .lane_rsp_data   (lane_rsp_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_data   (bank_req_data),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .idle            (crossbar_idle)
  );

  // ---------------------------------------------------------------------------
  // Collector and output
  // ---------------------------------------------------------------------------

  logic [7:0]       lane_row_valid;
  logic [ROW_W-1:0] lane_row_data [8];
  logic [7:0]       lane_row_credit;
  logic             row_valid;
  logic             row_ready;
  logic [ROW_W-1:0] row_data;
  logic             group_occupied;
  logic             collector_idle;

  pge_collector u_collector (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_row_valid  (lane_row_valid),
    .lane_row_data   (lane_row_data),
    .lane_row_credit (lane_row_credit),
    .out_valid       (row_valid),
    .out_ready       (row_ready),
    .out_data        (row_data),
    .out_occupied    (group_occupied),
    .idle            (collector_idle)
  );

  pge_skid_buffer #(
    .WIDTH (ROW_W)
  ) u_group_skid (
    .clk       (clk),
    .reset     (reset),
    .in_close  (1'b0),
    .out_close (port_close),
    .scan_en   (scan_en),
    .enable    (started),
    .in_valid  (row_valid),
    .in_ready  (row_ready),
    .in_data   (row_data),
    .out_valid (group_valid),
    .out_ready (group_ready),
    .out_data  (group_data),
    .occupied  (group_occupied)
  );

  // ---------------------------------------------------------------------------
  // Drain snapshot
  // ---------------------------------------------------------------------------

  // Every unit registers its idle flag once, so the three flags describe the
  // same cycle. A row enters its collector entry in the cycle its query credit
  // enters the credit register of the dispatcher, so a credit is never counted
  // home while its row is still on the way.
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= dispatcher_idle & crossbar_idle & collector_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  pge_bank u_bank_0 (
    .clk               (clk),
    .rst_n             (column_rst_n[0]),
    .load_valid        (load_valid[0]),
    .load_data         (load_data[0]),
    .load_credit       (load_credit[0]),
    .lane_query_valid  (lane_query_valid[0]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[0]),
    .lane_row_valid    (lane_row_valid[0]),
    .lane_row_data     (lane_row_data[0]),
    .lane_row_credit   (lane_row_credit[0]),
    .lane_req_valid    (lane_req_valid[0]),
    .lane_req_data     (lane_req_data[0]),
    .lane_req_credit   (lane_req_credit[0]),
    .lane_rsp_valid    (lane_rsp_valid[0]),
    .lane_rsp_data     (lane_rsp_data[0]),
    .bank_req_valid    (bank_req_valid[0]),
    .bank_req_data     (bank_req_data[0]),
    .bank_rsp_valid    (bank_rsp_valid[0]),
    .bank_rsp_data     (bank_rsp_data[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  pge_bank u_bank_1 (
    .clk               (clk),
    .rst_n             (column_rst_n[1]),
    .load_valid        (load_valid[1]),
    .load_data         (load_data[1]),
    .load_credit       (load_credit[1]),
    .lane_query_valid  (lane_query_valid[1]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[1]),
    .lane_row_valid    (lane_row_valid[1]),
    .lane_row_data     (lane_row_data[1]),
    .lane_row_credit   (lane_row_credit[1]),
    .lane_req_valid    (lane_req_valid[1]),
    .lane_req_data     (lane_req_data[1]),
    .lane_req_credit   (lane_req_credit[1]),
    .lane_rsp_valid    (lane_rsp_valid[1]),
    .lane_rsp_data     (lane_rsp_data[1]),
    .bank_req_valid    (bank_req_valid[1]),
    .bank_req_data     (bank_req_data[1]),
    .bank_rsp_valid    (bank_rsp_valid[1]),
    .bank_rsp_data     (bank_rsp_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  pge_bank u_bank_2 (
    .clk               (clk),
    .rst_n             (column_rst_n[2]),
    .load_valid        (load_valid[2]),
    .load_data         (load_data[2]),
    .load_credit       (load_credit[2]),
    .lane_query_valid  (lane_query_valid[2]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[2]),
    .lane_row_valid    (lane_row_valid[2]),
    .lane_row_data     (lane_row_data[2]),
    .lane_row_credit   (lane_row_credit[2]),
    .lane_req_valid    (lane_req_valid[2]),
    .lane_req_data     (lane_req_data[2]),
    .lane_req_credit   (lane_req_credit[2]),
    .lane_rsp_valid    (lane_rsp_valid[2]),
    .lane_rsp_data     (lane_rsp_data[2]),
    .bank_req_valid    (bank_req_valid[2]),
    .bank_req_data     (bank_req_data[2]),
    .bank_rsp_valid    (bank_rsp_valid[2]),
    .bank_rsp_data     (bank_rsp_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  pge_bank u_bank_3 (
    .clk               (clk),
    .rst_n             (column_rst_n[3]),
    .load_valid        (load_valid[3]),
    .load_data         (load_data[3]),
    .load_credit       (load_credit[3]),
    .lane_query_valid  (lane_query_valid[3]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[3]),
    .lane_row_valid    (lane_row_valid[3]),
    .lane_row_data     (lane_row_data[3]),
    .lane_row_credit   (lane_row_credit[3]),
    .lane_req_valid    (lane_req_valid[3]),
    .lane_req_data     (lane_req_data[3]),
    .lane_req_credit   (lane_req_credit[3]),
    .lane_rsp_valid    (lane_rsp_valid[3]),
    .lane_rsp_data     (lane_rsp_data[3]),
    .bank_req_valid    (bank_req_valid[3]),
    .bank_req_data     (bank_req_data[3]),
    .bank_rsp_valid    (bank_rsp_valid[3]),
    .bank_rsp_data     (bank_rsp_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  pge_bank u_bank_4 (
    .clk               (clk),
    .rst_n             (column_rst_n[0]),
    .load_valid        (load_valid[4]),
    .load_data         (load_data[0]),
    .load_credit       (load_credit[4]),
    .lane_query_valid  (lane_query_valid[4]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[4]),
    .lane_row_valid    (lane_row_valid[4]),
    .lane_row_data     (lane_row_data[4]),
    .lane_row_credit   (lane_row_credit[4]),
    .lane_req_valid    (lane_req_valid[4]),
    .lane_req_data     (lane_req_data[4]),
    .lane_req_credit   (lane_req_credit[4]),
    .lane_rsp_valid    (lane_rsp_valid[4]),
    .lane_rsp_data     (lane_rsp_data[4]),
    .bank_req_valid    (bank_req_valid[4]),
    .bank_req_data     (bank_req_data[4]),
    .bank_rsp_valid    (bank_rsp_valid[4]),
    .bank_rsp_data     (bank_rsp_data[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  pge_bank u_bank_5 (
    .clk               (clk),
    .rst_n             (column_rst_n[1]),
    .load_valid        (load_valid[5]),
    .load_data         (load_data[1]),
    .load_credit       (load_credit[5]),
    .lane_query_valid  (lane_query_valid[5]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[5]),
    .lane_row_valid    (lane_row_valid[5]),
    .lane_row_data     (lane_row_data[5]),
    .lane_row_credit   (lane_row_credit[5]),
    .lane_req_valid    (lane_req_valid[5]),
    .lane_req_data     (lane_req_data[5]),
    .lane_req_credit   (lane_req_credit[5]),
    .lane_rsp_valid    (lane_rsp_valid[5]),
    .lane_rsp_data     (lane_rsp_data[5]),
    .bank_req_valid    (bank_req_valid[5]),
    .bank_req_data     (bank_req_data[5]),
    .bank_rsp_valid    (bank_rsp_valid[5]),
    .bank_rsp_data     (bank_rsp_data[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  pge_bank u_bank_6 (
    .clk               (clk),
    .rst_n             (column_rst_n[2]),
    .load_valid        (load_valid[6]),
    .load_data         (load_data[2]),
    .load_credit       (load_credit[6]),
    .lane_query_valid  (lane_query_valid[6]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[6]),
    .lane_row_valid    (lane_row_valid[6]),
    .lane_row_data     (lane_row_data[6]),
    .lane_row_credit   (lane_row_credit[6]),
    .lane_req_valid    (lane_req_valid[6]),
    .lane_req_data     (lane_req_data[6]),
    .lane_req_credit   (lane_req_credit[6]),
    .lane_rsp_valid    (lane_rsp_valid[6]),
    .lane_rsp_data     (lane_rsp_data[6]),
    .bank_req_valid    (bank_req_valid[6]),
    .bank_req_data     (bank_req_data[6]),
    .bank_rsp_valid    (bank_rsp_valid[6]),
    .bank_rsp_data     (bank_rsp_data[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  pge_bank u_bank_7 (
    .clk               (clk),
    .rst_n             (column_rst_n[3]),
    .load_valid        (load_valid[7]),
    .load_data         (load_data[3]),
    .load_credit       (load_credit[7]),
    .lane_query_valid  (lane_query_valid[7]),
    .lane_query_data   (lane_query_data),
    .lane_query_credit (lane_query_credit[7]),
    .lane_row_valid    (lane_row_valid[7]),
    .lane_row_data     (lane_row_data[7]),
    .lane_row_credit   (lane_row_credit[7]),
    .lane_req_valid    (lane_req_valid[7]),
    .lane_req_data     (lane_req_data[7]),
    .lane_req_credit   (lane_req_credit[7]),
    .lane_rsp_valid    (lane_rsp_valid[7]),
    .lane_rsp_data     (lane_rsp_data[7]),
    .bank_req_valid    (bank_req_valid[7]),
    .bank_req_data     (bank_req_data[7]),
    .bank_rsp_valid    (bank_rsp_valid[7]),
    .bank_rsp_data     (bank_rsp_data[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // Chains of the top level are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
