// =============================================================================
// pge_bank_fifo.sv    Load beat FIFO, one entry per credit
// =============================================================================

module pge_bank_fifo
  import pge_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              push,
  input  logic [BEAT_W-1:0] push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_data
);

  localparam int INDEX_W = $clog2(LOAD_CREDITS);

  // The top holds one credit per entry, so a push never finds the FIFO full.
  // The pointers carry a wrap bit, which needs a power-of-two depth.
  logic [BEAT_W-1:0]       entry [LOAD_CREDITS];
  logic [INDEX_W:0]        write_pointer;
  logic [INDEX_W:0]        read_pointer;
  logic [LOAD_CREDITS-1:0] entry_clk;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_W + 1)'(push);
      read_pointer  <= read_pointer + (INDEX_W + 1)'(pop);
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < LOAD_CREDITS; i++) begin : g_entry
    logic [BEAT_W-1:0] value;

    pge_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX_W-1:0] == INDEX_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Head
  assign head_valid = (write_pointer != read_pointer);
  assign head_data  = entry[read_pointer[INDEX_W-1:0]];

endmodule
