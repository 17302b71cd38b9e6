// =============================================================================
// pge_bank_read.sv    Lookup and point read path of one bank
// =============================================================================

module pge_bank_read
  import pge_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        point_enable,
  output logic              bucket_enable,
  output logic [7:0]        address,
  input  logic [3:0][127:0] point_read_data,
  input  logic [63:0]       bucket_read_data,
  output logic              response_valid,
  output logic [129:0]      response_data
);

  logic         lookup;
  logic [3:0]   point_select;
  logic         mark;
  logic [12:0]  tag;

  logic [31:0]  way_0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  way_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         match_0;
  logic         match_1;
  logic [18:0]  lookup_result;
  logic [127:0] record;

  // Macro address and enables, from the bank input register
  assign bucket_enable = request_valid && request_data[3] == KIND_LOOKUP;
  assign address       = request_data[11:4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      point_enable[i] = request_valid && request_data[3] == KIND_POINT && request_data[13:12] == 2'(i);
    end
  end

  // Request fields, in step with the macro access
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup       <= 1'b0;
      point_select <= '0;
    end else begin
      lookup       <= bucket_enable;
      point_select <= point_enable;
    end
  end

  always_ff @(posedge clk) begin
    mark <= request_valid && request_data[31];
    tag  <= request_data[24:12];
  end

  // Lookup compare
  assign way_0   = bucket_read_data[31:0];
  assign way_1   = bucket_read_data[63:32];
  assign match_0 = way_0[31] && way_0[29:17] == tag;
  assign match_1 = way_1[31] && way_1[29:17] == tag;

  assign lookup_result[0]     = match_0 || match_1;
  assign lookup_result[1]     = way_0[30];
  assign lookup_result[11:2]  = (way_0[16:7] & {10{match_0}}) | (way_1[16:7] & {10{match_1}});
  assign lookup_result[18:12] = (way_0[6:0] & {7{match_0}}) | (way_1[6:0] & {7{match_1}});

  // Point macro select
  always_comb begin
    record = '0;
    for (int i = 0; i < 4; i++) begin
      record = record | (point_read_data[i] & {128{point_select[i]}});
    end
  end

  // Bank response register, zero between responses
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lookup || (point_select != '0);
    end
  end

  always_ff @(posedge clk) begin
    response_data[127:0] <= record | {109'b0, lookup_result & {19{lookup}}};
    response_data[128]   <= lookup;
    response_data[129]   <= mark;
  end

endmodule
