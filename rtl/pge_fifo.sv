// =============================================================================
// pge_fifo.sv    Register FIFO with a visible head
// =============================================================================

module pge_fifo #(
  parameter int WIDTH = 120,
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              write,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  // The writer never pushes into a full FIFO, so there is no full flag.
  // A write stores at the tail without committing it, and a push commits.
  logic [WIDTH-1:0]     memory [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  always_ff @(posedge clk) begin
    if (write) begin
      memory[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = memory[read_pointer];

endmodule
