// =============================================================================
// pge_skid_buffer.sv    Registered valid and ready stage
// =============================================================================

module pge_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_close,
  input  logic             out_close,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_clock;
  logic             spare_clock;

  assign in_fire   = in_valid & in_ready;
  assign main_free = out_ready | ~out_valid;
  assign occupied  = out_valid | spare_valid;

  // The spare register catches the beat that arrives while the output is held,
  // because in_ready comes from a register and lags the output by one cycle.
  assign spare_valid_next = ~main_free & (spare_valid | in_fire);

  // out_ready comes late from a port, so it stays out of both clock gate
  // enables. The main register holds through its data path instead, and the
  // spare takes every accepted beat, since it is always empty when one is
  // accepted and its data counts only while spare_valid is set.
  assign main_load        = spare_valid | in_fire;
  assign spare_load       = in_fire;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= enable & ~spare_valid_next;
    end

    // A handshake register on a port clears ahead of the reset, so that the
    // port takes no transfer after the first edge of a reset
    if (in_close) begin
      in_ready <= 1'b0;
    end
    if (out_close) begin
      out_valid <= 1'b0;
    end
  end

  // Data
  pge_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  pge_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
