// =============================================================================
// pge_pkg.sv    Shared sizes and field positions
// =============================================================================

package pge_pkg;

  // MAC array
  localparam int MACS_PER_LANE = 8;
  localparam int OUT_PAR       = 8;
  localparam int IN_PAR        = MACS_PER_LANE / OUT_PAR;
  localparam int MAC_CYCLES    = 240 / MACS_PER_LANE;

  // Stream widths
  localparam int BEAT_W  = 130;
  localparam int QUERY_W = 44;
  localparam int ROW_W   = 145;
  localparam int REQ_W   = 32;
  localparam int RSP_W   = 130;

  // Ingest beat types
  localparam logic [1:0] TYPE_POINT  = 2'd0;
  localparam logic [1:0] TYPE_VOXEL  = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_FRAME  = 2'd3;

  // Configuration words
  localparam logic [4:0] WORD_FRAME = 5'd16;
  localparam logic [4:0] WORD_QUERY = 5'd17;

  // Credits
  localparam int LOAD_CREDITS    = 4;
  localparam int QUERY_SLOTS     = 2;
  localparam int ROW_CREDITS     = 2;
  localparam int REQUEST_CREDITS = 4;

  // Request kinds
  localparam logic KIND_POINT  = 1'b0;
  localparam logic KIND_LOOKUP = 1'b1;

endpackage
