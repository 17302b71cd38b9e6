// =============================================================================
// pge_reset_pipeline.sv    Reset registers and start-up hold
// =============================================================================

module pge_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] column_rst_n,
  output logic       reset,
  output logic       started
);

  // Each partition registers its reset twice more, so the ports stay closed
  // for that many cycles after the top leaves reset.
  localparam int PARTITION_STAGES = 2;

  logic                        rst_n_first;
  logic [PARTITION_STAGES-1:0] hold;

  // Two stages, the second one per column and one for the top
  always_ff @(posedge clk) begin
    rst_n_first  <= rst_n;
    column_rst_n <= {4{rst_n_first}};
    reset        <= ~rst_n_first;
  end

  // Start-up hold
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else begin
      hold <= {hold[PARTITION_STAGES-2:0], 1'b1};
    end
  end

  assign started = hold[PARTITION_STAGES-1];

endmodule
