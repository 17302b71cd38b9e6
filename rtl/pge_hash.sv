// =============================================================================
// pge_hash.sv    Voxel key to bank, row and tag
// =============================================================================

module pge_hash (
  input  logic [23:0] key,
  input  logic [23:0] seed,
  output logic [2:0]  bank,
  output logic [7:0]  row,
  output logic [12:0] tag
);

  logic [23:0] mixed;
  logic [7:0]  kx;
  logic [7:0]  ky;
  logic [7:0]  kz;

  assign mixed = key ^ seed;
  assign kx = mixed[7:0];
  assign ky = mixed[15:8];
  assign kz = mixed[23:16];

  // Each axis enters the bank through a rotation, so a face neighbour always changes it
  assign bank = kx[2:0] ^ {ky[1:0], ky[2]} ^ {kz[0], kz[2:1]};
  assign row = {ky[3:0] ^ kz[7:4], kx[6:3] ^ kz[3:0]};
  assign tag = {kz, ky[7:4], kx[7]};

endmodule
