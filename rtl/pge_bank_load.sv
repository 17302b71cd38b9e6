// =============================================================================
// pge_bank_load.sv    Load beat processing of one bank
// =============================================================================

module pge_bank_load
  import pge_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               load_valid,
  input  logic [129:0]       load_data,
  output logic               load_credit,
  output logic               cfg_valid,
  output logic [129:0]       cfg_data,
  output logic [3:0]         point_enable,
  output logic [7:0]         point_address,
  output logic [127:0]       point_write_data,
  output logic               bucket_enable,
  output logic               bucket_write,
  output logic [7:0]         bucket_address,
  output logic [63:0]        bucket_write_data,
  input  logic [63:0]        bucket_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    MERGE,
    STORE,
    CLEAR
  } state_t;

  state_t       state;

  logic         head_valid;
  logic [129:0] head_data;
  logic [1:0]   head_type;
  logic         head_closes;
  logic         pop;

  logic         head_start;
  logic         close_start;
  logic         clear_start;
  logic         point_store;
  logic         point_lost;

  // Open voxel
  logic         voxel_open;
  logic [7:0]   voxel_row;
  logic [12:0]  voxel_tag;
  logic [10:0]  voxel_start;
  logic [6:0]   voxel_count;
  logic         voxel_lost;
  logic [10:0]  write_pointer;

  // Row merge
  logic [31:0]  way_0;
  logic [31:0]  way_1;
  logic         match_0;
  logic         match_1;
  logic         into_way_0;
  logic         into_way_1;
  logic         drop;
  logic         overflow;
  logic [31:0]  entry;
  logic [31:0]  merged_way_0;
  logic [31:0]  merged_way_1;
  logic [63:0]  write_row;

  // Beat FIFO
  pge_bank_fifo u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (load_valid),
    .push_data  (load_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head_type   = head_data[129:128];
  assign head_closes = (head_type == TYPE_VOXEL) || (head_type == TYPE_FRAME && head_data[0]);

  // Beat decode
  assign head_start  = (state == IDLE) && head_valid;
  assign close_start = head_start && head_closes && voxel_open;
  assign clear_start = head_start && head_type == TYPE_FRAME && !head_data[0];
  assign point_store = head_start && head_type == TYPE_POINT && voxel_open && voxel_count != 7'd127 && !write_pointer[10];
  assign point_lost  = head_start && head_type == TYPE_POINT && voxel_open && (voxel_count == 7'd127 || write_pointer[10]);

  assign pop = (head_start && (head_type == TYPE_POINT || head_type == TYPE_CONFIG || (head_closes && !voxel_open)))
            || state == STORE
            || (state == CLEAR && voxel_row == 8'd255);

  // State
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (close_start) begin
            state <= MERGE;
          end else if (clear_start) begin
            state <= CLEAR;
          end
        end
        MERGE: begin
          state <= STORE;
        end
        STORE: begin
          state <= IDLE;
        end
        CLEAR: begin
          if (voxel_row == 8'd255) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Voxel control
  always_ff @(posedge clk) begin
    if (reset) begin
      voxel_open    <= 1'b0;
      voxel_count   <= '0;
      voxel_lost    <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (pop && head_type == TYPE_VOXEL) begin
        voxel_open <= 1'b1;
      end else if (pop && head_type == TYPE_FRAME) begin
        voxel_open <= 1'b0;
      end

      if (pop && head_type == TYPE_VOXEL) begin
        voxel_count <= '0;
      end else if (point_store) begin
        voxel_count <= voxel_count + 7'd1;
      end

      if (pop && head_type == TYPE_VOXEL) begin
        voxel_lost <= 1'b0;
      end else if (point_lost) begin
        voxel_lost <= 1'b1;
      end

      if (clear_start) begin
        write_pointer <= '0;
      end else if (state == MERGE && drop) begin
        write_pointer <= voxel_start;
      end else if (point_store) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  // The row register doubles as the row counter of the clear walk, because
  // a frame start discards the open voxel.
  always_ff @(posedge clk) begin
    if (clear_start) begin
      voxel_row <= '0;
    end else if (state == CLEAR) begin
      voxel_row <= voxel_row + 8'd1;
    end else if (pop && head_type == TYPE_VOXEL) begin
      voxel_row <= head_data[7:0];
    end
  end

  // The start keeps bit 10, so a voxel dropped in a full bank rolls the
  // write pointer back to 1,024 and not to 0.
  always_ff @(posedge clk) begin
    if (pop && head_type == TYPE_VOXEL) begin
      voxel_tag   <= head_data[20:8];
      voxel_start <= write_pointer;
    end
  end

  // Row merge
  assign way_0   = bucket_read_data[31:0];
  assign way_1   = bucket_read_data[63:32];
  assign match_0 = way_0[31] && way_0[29:17] == voxel_tag;
  assign match_1 = way_1[31] && way_1[29:17] == voxel_tag;

  assign into_way_0 = !match_0 && !match_1 && !way_0[31];
  assign into_way_1 = !match_0 && !match_1 && way_0[31] && !way_1[31];
  assign drop       = !into_way_0 && !into_way_1;
  assign overflow   = way_0[30] || drop || voxel_lost;

  assign entry = {1'b1, 1'b0, voxel_tag, voxel_start[9:0], voxel_count};

  always_comb begin
    merged_way_0     = into_way_0 ? entry : way_0;
    merged_way_0[30] = overflow;
    merged_way_1     = into_way_1 ? entry : way_1;
  end

  // Zero outside the merge, so the same register feeds the clear walk
  always_ff @(posedge clk) begin
    write_row <= {merged_way_1, merged_way_0} & {64{state == MERGE}};
  end

  // Credit
  always_ff @(posedge clk) begin
    if (reset) begin
      load_credit <= 1'b0;
    end else begin
      load_credit <= pop;
    end
  end

  // Lane configuration
  assign cfg_valid = pop && (head_type == TYPE_CONFIG || head_type == TYPE_FRAME);
  assign cfg_data  = head_data;

  // Point store
  assign point_address    = write_pointer[7:0];
  assign point_write_data = head_data[127:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      point_enable[i] = point_store && write_pointer[9:8] == 2'(i);
    end
  end

  // Bucket table
  assign bucket_enable     = close_start || state == STORE || state == CLEAR;
  assign bucket_write      = (state == STORE) || (state == CLEAR);
  assign bucket_address    = voxel_row;
  assign bucket_write_data = write_row;

endmodule
