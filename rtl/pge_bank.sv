// =============================================================================
// pge_bank.sv    Partition with one bank and one lane
// =============================================================================

module pge_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [129:0] load_data,
  output logic         load_credit,
  input  logic         lane_query_valid,
  input  logic [43:0]  lane_query_data,
  output logic         lane_query_credit,
  output logic         lane_row_valid,
  output logic [144:0] lane_row_data,
  input  logic         lane_row_credit,
  output logic         lane_req_valid,
  output logic [31:0]  lane_req_data,
  input  logic         lane_req_credit,
  input  logic         lane_rsp_valid,
  input  logic [129:0] lane_rsp_data,
  input  logic         bank_req_valid,
  input  logic [31:0]  bank_req_data,
  output logic         bank_rsp_valid,
  output logic [129:0] bank_rsp_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         rst_n_pin;
  logic         reset;

  logic         load_valid_pin;
  logic [129:0] load_data_pin;
  logic         query_valid_pin;
  logic [43:0]  query_data_pin;
  logic         row_credit_pin;
  logic         req_credit_pin;
  logic         rsp_valid_pin;
  logic [129:0] rsp_data_pin;
  logic         bank_req_valid_pin;
  logic [31:0]  bank_req_data_pin;

  logic         cfg_valid;
  logic [129:0] cfg_data;

  // Reset, two stages
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    reset     <= ~rst_n_pin;
  end

  // Input pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_pin     <= 1'b0;
      query_valid_pin    <= 1'b0;
      row_credit_pin     <= 1'b0;
      req_credit_pin     <= 1'b0;
      rsp_valid_pin      <= 1'b0;
      bank_req_valid_pin <= 1'b0;
    end else begin
      load_valid_pin     <= load_valid;
      query_valid_pin    <= lane_query_valid;
      row_credit_pin     <= lane_row_credit;
      req_credit_pin     <= lane_req_credit;
      rsp_valid_pin      <= lane_rsp_valid;
      bank_req_valid_pin <= bank_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_data_pin     <= load_data;
    query_data_pin    <= lane_query_data;
    rsp_data_pin      <= lane_rsp_data;
    bank_req_data_pin <= bank_req_data;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'b0;

  // Bank
  pge_bank_store u_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load_valid     (load_valid_pin),
    .load_data      (load_data_pin),
    .load_credit    (load_credit),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .request_valid  (bank_req_valid_pin),
    .request_data   (bank_req_data_pin),
    .response_valid (bank_rsp_valid),
    .response_data  (bank_rsp_data)
  );

  // Lane
  pge_lane u_lane (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .query_valid  (query_valid_pin),
    .query_data   (query_data_pin),
    .query_credit (lane_query_credit),
    .row_valid    (lane_row_valid),
    .row_data     (lane_row_data),
    .row_credit   (row_credit_pin),
    .req_valid    (lane_req_valid),
    .req_data     (lane_req_data),
    .req_credit   (req_credit_pin),
    .rsp_valid    (rsp_valid_pin),
    .rsp_data     (rsp_data_pin)
  );

endmodule
