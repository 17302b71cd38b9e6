// =============================================================================
// pge_bank_store.sv    Bucket table, point store and their ports
// =============================================================================

module pge_bank_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [129:0] load_data,
  output logic         load_credit,
  output logic         cfg_valid,
  output logic [129:0] cfg_data,
  input  logic         request_valid,
  input  logic [31:0]  request_data,
  output logic         response_valid,
  output logic [129:0] response_data
);

  // Load side
  logic [3:0]        load_point_enable;
  logic [7:0]        load_point_address;
  logic [127:0]      point_write_data;
  logic              load_bucket_enable;
  logic              load_bucket_write;
  logic [7:0]        load_bucket_address;
  logic [63:0]       bucket_write_data;

  // Read side
  logic [3:0]        read_point_enable;
  logic              read_bucket_enable;
  logic [7:0]        read_address;

  // Macro ports
  logic [3:0]        point_enable;
  logic              point_write;
  logic [7:0]        point_address;
  logic [3:0][127:0] point_read_data;
  logic              bucket_enable;
  logic              bucket_write;
  logic [7:0]        bucket_address;
  logic [63:0]       bucket_read_data;

  pge_bank_load u_load (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_credit       (load_credit),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .point_enable      (load_point_enable),
    .point_address     (load_point_address),
    .point_write_data  (point_write_data),
    .bucket_enable     (load_bucket_enable),
    .bucket_write      (load_bucket_write),
    .bucket_address    (load_bucket_address),
    .bucket_write_data (bucket_write_data),
    .bucket_read_data  (bucket_read_data)
  );

  pge_bank_read u_read (
    .clk              (clk),
    .reset            (reset),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .point_enable     (read_point_enable),
    .bucket_enable    (read_bucket_enable),
    .address          (read_address),
    .point_read_data  (point_read_data),
    .bucket_read_data (bucket_read_data),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  // Loads and queries never overlap, so a valid request takes the macros
  assign point_enable   = request_valid ? read_point_enable : load_point_enable;
  assign point_write    = !request_valid;
  assign point_address  = request_valid ? read_address : load_point_address;
  assign bucket_enable  = request_valid ? read_bucket_enable : load_bucket_enable;
  assign bucket_write   = !request_valid && load_bucket_write;
  assign bucket_address = request_valid ? read_address : load_bucket_address;

  // Bucket table
  pge_sram_256x64 u_bucket (
    .clk        (clk),
    .enable     (bucket_enable),
    .write      (bucket_write),
    .address    (bucket_address),
    .write_data (bucket_write_data),
    .read_data  (bucket_read_data)
  );

  // Point store
  pge_sram_256x128 u_points_0 (
    .clk        (clk),
    .enable     (point_enable[0]),
    .write      (point_write),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[0])
  );

  pge_sram_256x128 u_points_1 (
    .clk        (clk),
    .enable     (point_enable[1]),
    .write      (point_write),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[1])
  );

  pge_sram_256x128 u_points_2 (
    .clk        (clk),
    .enable     (point_enable[2]),
    .write      (point_write),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[2])
  );

  pge_sram_256x128 u_points_3 (
    .clk        (clk),
    .enable     (point_enable[3]),
    .write      (point_write),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[3])
  );

endmodule
