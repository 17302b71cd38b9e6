// =============================================================================
// pge_tb.sv    Self-checking testbench of the grouping engine
// =============================================================================

module pge_tb;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int MAX_BEATS       = 32768;
  localparam int MAX_QUERIES     = 8192;
  localparam int MAX_ROWS        = 8192;
  localparam int MAX_GROUPS      = 256;
  localparam int BOOT_CYCLES     = 20;
  localparam int RESET_MINIMUM   = 16;
  localparam int MID_RESET       = 16;
  localparam int START_RESET     = 16;
  localparam int DRAIN_CYCLES    = 200;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int MAX_CYCLES      = 2000000;
  localparam int MAX_ERRORS      = 20;
  localparam int RESET_PIPELINE  = 4;
  localparam int WINDOW_MARGIN   = 16;
  localparam int OPENING_QUERIES = 8 * 2 + 2;
  localparam int HELD_QUERIES    = 8 * (2 + 2);
  localparam int HOLD_CYCLES     = 2000;
  localparam int ENTRY_QUERIES   = 9;
  localparam int ENTRY_SETTLE    = 2000;
  localparam int UNUSED_WORD     = 20;
  localparam int READY_EDGE      = 5;

`ifdef PGE_TB_PROBES
  localparam bit PROBES          = 1'b1;
`else
  localparam bit PROBES          = 1'b0;
`endif

  // ---------------------------------------------------------------------------
  // Clock and run options
  // ---------------------------------------------------------------------------

  real   period_ns     = 1.0;
  string test          = "basic";
  int    seed          = 1;
  int    latency_bound = 8;
  logic  clk           = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_bound=%d", latency_bound));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  logic         rst_n        = 1'b0;
  logic [129:0] ingest_data  = '0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [43:0]  query_data   = '0;
  logic         query_valid  = 1'b0;
  logic         query_ready;
  logic [144:0] group_data;
  logic         group_valid;
  logic         group_ready  = 1'b0;
  logic         scan_en      = 1'b0;
  logic [35:0]  scan_in      = '0;
  logic [35:0]  scan_out;

  pge_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingest_data  (ingest_data),
    .ingest_valid (ingest_valid),
    .ingest_ready (ingest_ready),
    .query_data   (query_data),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .group_data   (group_data),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case storage
  // ---------------------------------------------------------------------------

  logic [131:0] ingest_memory [MAX_BEATS + 1];
  logic [43:0]  query_memory  [MAX_QUERIES + 1];
  logic [159:0] row_memory    [MAX_ROWS + 1];

  int   ingest_count = 0;
  int   query_count  = 0;
  int   row_count    = 0;
  int   group_count  = 0;
  logic row_seen     [MAX_ROWS + 1];
  int   group_left   [MAX_GROUPS];
  int   group_k      [MAX_GROUPS];
  int   first_phase  = 0;

  typedef enum logic [3:0] {
    BOOT,
    PRELUDE,
    INTERRUPT,
    RUN,
    DRAIN,
    ENTRY,
    ENTRY_WAIT,
    ENTRY_RESET,
    FINISHED
  } state_t;

  state_t state  = BOOT;
  int     errors = 0;
  int     cycle  = 0;

  // Checks that trail the verdict are not counted
  function automatic void report_error(string message);
    if (state == FINISHED) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_of(string name);
    if (name == "start") begin
      return "phases";
    end else if (name == "latency") begin
      return "basic";
    end
    return name;
  endfunction

  // Each case is three files whose line 0 is the number of entries
  function automatic bit load_case(string name);
    string base;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".ingest.hex"}) || !file_exists({base, ".query.hex"}) ||
        !file_exists({base, ".rows.hex"})) begin
      $display("ERROR case %s: files missing under tests/cases", name);
      return 1'b0;
    end
    for (int i = 0; i <= MAX_ROWS; i++) begin
      row_memory[i] = '0;
      row_seen[i]   = 1'b0;
    end
    ingest_memory[0] = '0;
    query_memory[0]  = '0;
    $readmemh({base, ".ingest.hex"}, ingest_memory);
    $readmemh({base, ".query.hex"}, query_memory);
    $readmemh({base, ".rows.hex"}, row_memory);
    ingest_count = int'(ingest_memory[0]);
    query_count  = int'(query_memory[0]);
    row_count    = int'(row_memory[0]);
    if (ingest_count > MAX_BEATS || query_count > MAX_QUERIES || row_count > MAX_ROWS) begin
      $display("ERROR case %s: too large for the testbench", name);
      return 1'b0;
    end
    find_groups();
    find_reads();
    $display("CASE %s: %0d ingest beats, %0d queries, %0d rows in %0d groups",
             name, ingest_count, query_count, row_count, group_count);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Groups and their K
  // ---------------------------------------------------------------------------

  // K in force at each frame end that opens a query phase, replayed from the
  // ingest stream because the figures count K neighbours per truncated row.
  function automatic void find_groups();
    bit         loading;
    int         k_now;
    int         phases;
    int         group;
    logic [5:0] k_field;
    loading = 1'b0;
    k_now   = 1;
    phases  = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_left[g] = 0;
      group_k[g]    = 1;
    end
    for (int i = 1; i <= ingest_count; i++) begin
      if (ingest_memory[i][129:128] == 2'd2 && ingest_memory[i][4:0] == 5'd17) begin
        k_field = ingest_memory[i][29:24];
        k_now   = (k_field == 0) ? 1 : (k_field > 32) ? 32 : int'(k_field);
      end
      if (ingest_memory[i][129:128] == 2'd3) begin
        if (!ingest_memory[i][0]) begin
          loading = 1'b1;
        end else if (loading) begin
          loading = 1'b0;
          if (!ingest_memory[i][1] && phases < MAX_GROUPS) begin
            group_k[phases] = k_now;
            phases = phases + 1;
          end
        end
      end
    end

    // Queries up to the first last flag
    first_phase = query_count;
    for (int q = 1; q <= query_count; q++) begin
      if (query_memory[q][31]) begin
        first_phase = q;
        break;
      end
    end

    group_count = 0;
    for (int r = 1; r <= row_count; r++) begin
      group = int'(row_memory[r][159:148]);
      if (group < MAX_GROUPS) begin
        group_left[group] = group_left[group] + 1;
        if (group + 1 > group_count) begin
          group_count = group + 1;
        end
      end else begin
        report_error($sformatf("expected row %0d has group %0d", r, group));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Point reads of the first frame
  // ---------------------------------------------------------------------------

  int voxel_points [int];
  int query_reads  [int];

  // A query whose row is not truncated reads every stored point of the
  // voxels it walks. Counted for the first frame only, without duplicate
  // or full-row handling, so it serves the hot bank figure alone.
  function automatic void find_reads();
    bit         loading;
    bit         open;
    int         key;
    int         shift_next;
    int         shift;
    logic [7:0] max_next [3];
    logic [7:0] grid_max [3];
    int         query_key [3];
    int         walked [3];
    int         reads;
    bit         in_grid;
    voxel_points.delete();
    query_reads.delete();
    loading    = 1'b0;
    open       = 1'b0;
    key        = 0;
    shift_next = 2;
    shift      = 2;
    for (int a = 0; a < 3; a++) begin
      max_next[a] = 8'd255;
      grid_max[a] = 8'd255;
    end

    // Stored points per voxel key
    for (int i = 1; i <= ingest_count; i++) begin
      case (ingest_memory[i][129:128])
        2'd0: begin
          if (loading && open && voxel_points[key] < 127) begin
            voxel_points[key] = voxel_points[key] + 1;
          end
        end
        2'd1: begin
          if (loading) begin
            key  = int'(ingest_memory[i][23:0]);
            open = 1'b1;
            if (!voxel_points.exists(key)) begin
              voxel_points[key] = 0;
            end
          end
        end
        2'd2: begin
          if (ingest_memory[i][4:0] == 5'd16) begin
            shift_next  = int'(ingest_memory[i][34:32]);
            shift_next  = (shift_next < 2) ? 2 : (shift_next > 5) ? 5 : shift_next;
            max_next[0] = ingest_memory[i][47:40];
            max_next[1] = ingest_memory[i][55:48];
            max_next[2] = ingest_memory[i][63:56];
          end
        end
        default: begin
          if (!ingest_memory[i][0]) begin
            voxel_points.delete();
            loading  = 1'b1;
            open     = 1'b0;
            shift    = shift_next;
            grid_max = max_next;
          end else if (loading) begin
            break;
          end
        end
      endcase
    end

    // Points in the 27 voxels around each query
    for (int q = 1; q <= query_count; q++) begin
      query_key[0] = int'(query_memory[q][9:0]) >> shift;
      query_key[1] = int'(query_memory[q][19:10]) >> shift;
      query_key[2] = int'(query_memory[q][29:20]) >> shift;
      reads = 0;
      for (int dz = -1; dz <= 1; dz++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            walked[0] = query_key[0] + dx;
            walked[1] = query_key[1] + dy;
            walked[2] = query_key[2] + dz;
            in_grid    = 1'b1;
            for (int a = 0; a < 3; a++) begin
              if (walked[a] < 0 || walked[a] > int'(grid_max[a])) begin
                in_grid = 1'b0;
              end
            end
            key = (walked[2] << 16) | (walked[1] << 8) | walked[0];
            if (in_grid && voxel_points.exists(key)) begin
              reads = reads + voxel_points[key];
            end
          end
        end
      end
      query_reads[int'(query_memory[q][43:32])] = reads;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random sources
  // ---------------------------------------------------------------------------

  function automatic int unsigned next_random(int unsigned previous);
    int unsigned value;
    value = previous;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned seed_random(int unsigned salt);
    int unsigned value;
    value = (int'(seed) * 32'h9E3779B1) ^ salt;
    if (value == 0) begin
      value = salt;
    end
    for (int i = 0; i < 8; i++) begin
      value = next_random(value);
    end
    return value;
  endfunction

  int unsigned ingest_random = 1;
  int unsigned query_random  = 1;
  int unsigned ready_random  = 1;
  int unsigned reset_random  = 1;

  // Idle and stall rates in percent
  int ingest_idle_pct = 25;
  int query_idle_pct  = 25;
  int ready_low_pct   = 25;
  bit long_stalls     = 1'b0;
  bit serial_queries  = 1'b0;
  int stall_left      = 0;
  bit stall_low       = 1'b0;

  // Query port rate and credit checks
  bit opening_check   = 1'b0;
  int opening_start   = 0;
  bit hold_active     = 1'b0;
  int hold_quiet      = 0;

  // ---------------------------------------------------------------------------
  // Sequencer, stream drivers and row checker
  // ---------------------------------------------------------------------------

  int state_age        = 0;
  int idle_age         = 0;
  int interrupt_cycle  = 0;
  bit checking         = 1'b0;
  bit reset_under_test = 1'b0;

  // Beat offered in the first cycle after a reset under test
  bit           first_waiting = 1'b0;
  logic [129:0] first_beat    = '0;

  // Reset entered with all three ports high (test reset_entry), and its
  // cycles checked from its first edge to the release
  bit entry_done   = 1'b0;
  bit entry_start  = 1'b0;
  bit entry_over   = 1'b0;
  int entry_low    = 0;
  int entry_cycles = 0;

  int ingest_sent = 0;
  int query_sent  = 0;
  int rows_taken  = 0;
  int rows_good   = 0;
  int group_now   = 0;

  // Steady window
  int  window_start     = -1;
  int  window_end       = -1;
  int  window_neighbors = 0;
  int  window_reads     = 0;
  int  window_rows      = 0;

  // ---------------------------------------------------------------------------
  // Random start
  // ---------------------------------------------------------------------------

  // Left without an initial value, so it starts as the design's registers do
  logic [63:0] start_sample;

  // $value$plusargs returns the first +verilator+seed+ given while Verilator
  // applies the last, so the sample is printed as well. It tells two starts
  // apart when a later argument changes the seed, as the netlist runs do.
  task automatic check_start();
    int start_seed;
    int start_fill;
    start_seed = 0;
    start_fill = 0;
    void'($value$plusargs("verilator+seed+%d", start_seed));
    void'($value$plusargs("verilator+rand+reset+%d", start_fill));
    $display("START +verilator+seed+%0d +verilator+rand+reset+%0d, sample %016h",
             start_seed, start_fill, start_sample);
    if (start_sample === '0) begin
      report_error("registers start at zero, run with +verilator+rand+reset+2");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream helpers
  // ---------------------------------------------------------------------------

  function automatic bit chance(ref int unsigned state_random, input int pct);
    state_random = next_random(state_random);
    return (state_random % 100) < pct;
  endfunction

  // A truncated row counts K reads, the least it can have made
  function automatic int reads_of(logic [144:0] row, int group);
    if (row[143]) begin
      return group_k[group];
    end
    if (query_reads.exists(int'(row[139:128]))) begin
      return query_reads[int'(row[139:128])];
    end
    return 0;
  endfunction

  // A row that is not truncated counts one neighbour, the least it can hold
  function automatic int neighbors_of(logic [144:0] row, int group);
    if (row[142]) begin
      return 0;
    end
    if (row[143]) begin
      return group_k[group];
    end
    return 1;
  endfunction

  function automatic string row_text(logic [144:0] row);
    return $sformatf("id %03h partial %0d truncated %0d empty %0d flags %0d features %032h",
                     row[139:128], row[144], row[143], row[142], row[141:140], row[127:0]);
  endfunction

  task automatic check_row(logic [144:0] row);
    int          found;
    int          other;
    logic [11:0] id;
    id    = row[139:128];
    found = 0;
    other = 0;

    // Match within the current group, else open the next one
    for (int r = 1; r <= row_count && found == 0; r++) begin
      if (!row_seen[r] && int'(row_memory[r][159:148]) == group_now && row_memory[r][139:128] == id) begin
        found = r;
      end
    end
    if (found == 0 && group_left[group_now] == 0) begin
      for (int r = 1; r <= row_count && found == 0; r++) begin
        if (!row_seen[r] && int'(row_memory[r][159:148]) == group_now + 1 && row_memory[r][139:128] == id) begin
          found = r;
        end
      end
      if (found != 0) begin
        group_now = group_now + 1;
      end
    end

    if (found == 0) begin
      for (int r = 1; r <= row_count && other == 0; r++) begin
        if (row_memory[r][139:128] == id && !(row_seen[r] && int'(row_memory[r][159:148]) < group_now)) begin
          other = r;
        end
      end
      if (other == 0) begin
        report_error($sformatf("unexpected row, %s", row_text(row)));
      end else if (row_seen[other]) begin
        report_error($sformatf("row repeated in group %0d, %s", group_now, row_text(row)));
      end else begin
        report_error($sformatf("row of group %0d while %0d rows of group %0d are due, %s",
                               int'(row_memory[other][159:148]), group_left[group_now], group_now,
                               row_text(row)));
      end
      return;
    end

    row_seen[found]       = 1'b1;
    group_left[group_now] = group_left[group_now] - 1;
    if (row_memory[found][144:0] !== row) begin
      report_error($sformatf("row mismatch in group %0d\n  expected %s\n  received %s",
                             group_now, row_text(row_memory[found][144:0]), row_text(row)));
    end else begin
      rows_good = rows_good + 1;
    end

    // Window from the 16th row out to the 16th row still due
    rows_taken = rows_taken + 1;
    if (rows_taken == WINDOW_MARGIN) begin
      window_start = cycle;
    end else if (rows_taken > WINDOW_MARGIN && window_end < 0) begin
      window_neighbors = window_neighbors + neighbors_of(row, group_now);
      window_reads     = window_reads + reads_of(row, group_now);
      window_rows      = window_rows + 1;
      if (row_count - rows_taken < WINDOW_MARGIN) begin
        window_end = cycle;
      end
    end
  endtask

  task automatic restart_streams();
    ingest_sent      = 0;
    query_sent       = 0;
    rows_taken       = 0;
    rows_good        = 0;
    group_now        = 0;
    window_start     = -1;
    window_end       = -1;
    window_neighbors = 0;
    window_reads     = 0;
    window_rows      = 0;
  endtask

  // Sustained rate within 5% of one neighbour per 240 products
  task automatic finish_run();
    real lane_cycles;
    real lane_cycles_goal;
    real hot_rate;
    bit  window_ok;
    lane_cycles_goal = 1.05 * 240.0 / real'(pge_pkg::MACS_PER_LANE);
    if (state == FINISHED) begin
      return;
    end
    window_ok = window_start >= 0 && window_end > window_start && window_neighbors > 0;
    if (test == "workload") begin
      if (window_ok) begin
        lane_cycles = 8.0 * real'(window_end - window_start) / real'(window_neighbors);
        $display("WINDOW cycles %0d to %0d, %0d rows, %0d neighbors",
                 window_start, window_end, window_rows, window_neighbors);
        $display("FIGURE lane_cycles_per_neighbor %0.3f", lane_cycles);
        if (lane_cycles > lane_cycles_goal) begin
          report_error($sformatf("lane cycles per neighbor %0.3f above the goal of %0.3f",
                                 lane_cycles, lane_cycles_goal));
        end
      end else begin
        report_error("no steady window with all lanes busy");
      end
      $display("FIGURE macs_per_lane %0d", pge_pkg::MACS_PER_LANE);
    end

    // Hot bank rate is the point reads of the rows taken in the steady window
    // per cycle of that window. Every point of the case lies in one bank. A
    // row that is not truncated has read every stored point of its walked
    // voxels, and a truncated one is counted at K, so the figure is a lower
    // bound that leaves out lookups.
    if (test == "hotbank") begin
      if (window_ok) begin
        hot_rate = real'(window_reads) / real'(window_end - window_start);
        $display("WINDOW cycles %0d to %0d, %0d rows, %0d point reads",
                 window_start, window_end, window_rows, window_reads);
        $display("FIGURE hot_bank_requests_per_cycle %0.3f", hot_rate);
      end else begin
        report_error("no steady window for the hot bank rate");
      end
    end

`ifdef PGE_TB_PROBES
    if (test == "latency") begin
      report_latency();
    end
`endif
    if (first_waiting) begin
      report_error("the ingest beat offered in the first cycle after reset was never taken");
    end
    if (test == "reset_entry" && !entry_over) begin
      report_error("the reset entry was not checked through its release");
    end

    $display("SUMMARY test=%s seed=%0d rows %0d of %0d correct, groups %0d, ingest %0d of %0d, queries %0d of %0d, cycles %0d, errors %0d",
             test, seed, rows_good, row_count, group_count, ingest_sent, ingest_count,
             query_sent, query_count, cycle, errors);
    state = FINISHED;
    if (errors == 0 && rows_good == row_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic abort_run(string message);
    if (state == FINISHED) begin
      return;
    end
    report_error(message);
    finish_run();
  endtask

  // The reset run's traffic is checked whole before the frame of the reset
  // entry. Its case ends with a CONFIG beat of word 20, which no function
  // uses, behind a phase of nine queries whose last flag is on the ninth.
  task automatic start_entry();
    $display("PART reset: rows %0d of %0d correct, ingest %0d of %0d, queries %0d of %0d, cycle %0d",
             rows_good, row_count, ingest_sent, ingest_count, query_sent, query_count, cycle);
    if (rows_good != row_count) begin
      report_error($sformatf("%0d of %0d rows of case reset correct", rows_good, row_count));
    end
    entry_done = 1'b1;
    if (!load_case("reset_entry")) begin
      abort_run("cannot load case reset_entry");
      return;
    end
    if (query_count != ENTRY_QUERIES || first_phase != query_count || ingest_count < 2 ||
        ingest_memory[ingest_count][129:128] != 2'd2 ||
        int'(ingest_memory[ingest_count][4:0]) != UNUSED_WORD) begin
      abort_run("case reset_entry must end with word 20 and one phase of nine queries");
      return;
    end
    restart_streams();
    checking  = 1'b0;
    state     = ENTRY;
    state_age = 0;
    idle_age  = 0;
    drive_entry();
  endtask

  // Every beat but the last and the phase's first seven queries, back to
  // back, with group_ready low so that the rows wait at the output
  task automatic drive_entry();
    bit ingest_fire;
    bit query_fire;
    ingest_fire = ingest_valid && ingest_ready;
    query_fire  = query_valid && query_ready;
    if (ingest_fire) begin
      ingest_sent = ingest_sent + 1;
    end
    if (!ingest_valid || ingest_fire) begin
      if (ingest_sent < ingest_count - 1) begin
        ingest_valid <= 1'b1;
        ingest_data  <= ingest_memory[ingest_sent + 1][129:0];
      end else begin
        ingest_valid <= 1'b0;
      end
    end
    if (query_fire) begin
      query_sent = query_sent + 1;
    end
    if (!query_valid || query_fire) begin
      if (query_sent < query_count - 2) begin
        query_valid <= 1'b1;
        query_data  <= query_memory[query_sent + 1];
      end else begin
        query_valid <= 1'b0;
      end
    end
    group_ready <= 1'b0;
    if (ingest_fire || query_fire) begin
      idle_age = 0;
    end else begin
      idle_age = idle_age + 1;
    end
  endtask

  // A beat or query taken in reset is dropped with it, and the next one is
  // offered, as after any transfer. The port checks report the transfer.
  task automatic follow_reset_streams();
    if (ingest_valid && ingest_ready) begin
      ingest_sent = ingest_sent + 1;
      ingest_valid <= ingest_sent < ingest_count;
      ingest_data  <= ingest_memory[ingest_sent + 1][129:0];
    end
    if (query_valid && query_ready) begin
      query_sent = query_sent + 1;
      query_valid <= query_sent < query_count;
      query_data  <= query_memory[query_sent + 1];
    end
  endtask

  // The row at the output is the expected row of one of the seven queries
  // sent
  task automatic check_entry_row();
    int found;
    found = 0;
    if (!group_valid) begin
      report_error("reset entry: no row waiting at the output");
      return;
    end
    for (int q = 1; q <= query_count - 2; q++) begin
      if (query_memory[q][43:32] == group_data[139:128]) begin
        for (int r = 1; r <= row_count && found == 0; r++) begin
          if (row_memory[r][139:128] == group_data[139:128]) begin
            found = r;
          end
        end
      end
    end
    if (found == 0) begin
      report_error($sformatf("reset entry: unexpected row at the output, %s", row_text(group_data)));
    end else if (row_memory[found][144:0] !== group_data) begin
      report_error($sformatf("reset entry: row mismatch at the output\n  expected %s\n  received %s",
                             row_text(row_memory[found][144:0]), row_text(group_data)));
    end else begin
      $display("ENTRY row %03h waits at the output, as expected, in cycle %0d", group_data[139:128], cycle);
    end
  endtask

  // The lane slots and the query buffer are free when the first query phase
  // opens, so the queries offered back to back must pass in consecutive cycles
  // until they are full.
  task automatic check_opening();
    if (!opening_check || query_sent > OPENING_QUERIES) begin
      return;
    end
    if (query_sent == 1) begin
      opening_start = cycle;
    end else if (cycle != opening_start + query_sent - 1) begin
      report_error($sformatf("query %0d of the opening taken %0d cycles after the first, not %0d",
                             query_sent, cycle - opening_start, query_sent - 1));
      opening_check = 1'b0;
    end
  endtask

  // With group_ready low from the start, the lane slots and collector
  // entries must take HELD_QUERIES queries before the port stops.
  task automatic check_hold(bit query_fire);
    int least;
    if (query_fire) begin
      hold_quiet = 0;
    end else if (query_sent > 0) begin
      hold_quiet = hold_quiet + 1;
    end
    if (hold_quiet < HOLD_CYCLES) begin
      return;
    end
    least = (first_phase < HELD_QUERIES) ? first_phase : HELD_QUERIES;
    $display("HOLD %0d queries taken with group_ready low, cycle %0d", query_sent, cycle);
    if (query_sent < least) begin
      report_error($sformatf("query port stopped after %0d queries with group_ready low, at least %0d expected",
                             query_sent, least));
    end
    hold_active = 1'b0;
  endtask

  task automatic drive_streams(bit first_offer);
    bit ingest_fire;
    bit query_fire;
    bit group_fire;
    ingest_fire = ingest_valid && ingest_ready;
    query_fire  = query_valid && query_ready;
    group_fire  = group_valid && group_ready;

    // Ingest stream
    if (ingest_fire) begin
      ingest_sent = ingest_sent + 1;
    end
    if (!ingest_valid || ingest_fire) begin
      if (ingest_sent < ingest_count && (first_offer || !chance(ingest_random, ingest_idle_pct))) begin
        ingest_valid <= 1'b1;
        ingest_data  <= ingest_memory[ingest_sent + 1][129:0];
      end else begin
        ingest_valid <= 1'b0;
      end
    end

    // Query stream, back to back over the opening when it is checked, or
    // one query at a time when serial
    if (query_fire) begin
      query_sent = query_sent + 1;
      check_opening();
    end
    if (!query_valid || query_fire) begin
      if (query_sent < query_count && (!serial_queries || rows_taken == query_sent) &&
          (first_offer || (opening_check && query_sent < OPENING_QUERIES) || !chance(query_random, query_idle_pct))) begin
        query_valid <= 1'b1;
        query_data  <= query_memory[query_sent + 1];
      end else begin
        query_valid <= 1'b0;
      end
    end

    // Output rows
    if (group_fire && checking) begin
      check_row(group_data);
    end else if (group_fire) begin
      rows_taken = rows_taken + 1;
    end
    if (hold_active) begin
      check_hold(query_fire);
      group_ready <= !hold_active;
    end else if (long_stalls) begin
      if (stall_left == 0) begin
        stall_low    = !stall_low;
        ready_random = next_random(ready_random);
        stall_left   = stall_low ? 200 + int'(ready_random % 500) : 20 + int'(ready_random % 180);
      end
      stall_left = stall_left - 1;
      group_ready <= !stall_low;
    end else begin
      group_ready <= !chance(ready_random, ready_low_pct);
    end

    if (ingest_fire || query_fire || group_fire) begin
      idle_age = 0;
    end else begin
      idle_age = idle_age + 1;
    end
  endtask

  // First entries of the case, offered while the engine is still in reset
  task automatic offer_first();
    ingest_valid <= ingest_count > 0;
    ingest_data  <= ingest_memory[1][129:0];
    query_valid  <= query_count > 0;
    query_data   <= query_memory[1];
  endtask

  task automatic set_rates();
    ingest_random = seed_random(32'h1A2B3C4D);
    query_random  = seed_random(32'h5E6F7081);
    ready_random  = seed_random(32'h92A3B4C5);
    reset_random  = seed_random(32'hD6E7F809);
    if (test == "workload") begin
      ingest_idle_pct = 5;
      query_idle_pct  = 5;
      ready_low_pct   = 10;
      opening_check   = 1'b1;
    end else if (test == "backpressure") begin
      long_stalls = 1'b1;
      hold_active = 1'b1;
    end else if (test == "latency") begin
      serial_queries = 1'b1;
    end else if (test == "start") begin
      reset_under_test = 1'b1;
      check_start();
    end
  endtask

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    state_age = state_age + 1;

    case (state)

      // Power-on reset, then the case (or the interrupted prelude)
      BOOT: begin
        if (state_age == 1) begin
          set_rates();
        end
        if (state_age >= ((test == "start") ? START_RESET : BOOT_CYCLES)) begin
          if (test == "latency" && !PROBES) begin
            abort_run("test latency needs the bench built with PGE_TB_PROBES");
          end else if (test == "reset" || test == "reset_entry") begin
            if (load_case("reset_pre")) begin
              interrupt_cycle = 30 + int'(next_random(reset_random) % (ingest_count + 20 * query_count + 1));
              checking = 1'b0;
              state    = PRELUDE;
            end
          end else if (load_case(case_of(test))) begin
            checking = 1'b1;
            state    = RUN;
          end
          if (state == BOOT) begin
            abort_run($sformatf("cannot load the case of test %s", test));
          end else if (state != FINISHED) begin
            state_age = 0;
            idle_age  = 0;
            restart_streams();
            rst_n <= 1'b1;
            if (test == "start") begin
              offer_first();
            end else begin
              drive_streams(1'b0);
            end
          end
        end
      end

      // Traffic that a reset of exactly 16 cycles interrupts. Only rst_n
      // changes, and the streams run on through the reset.
      PRELUDE: begin
        if (state_age >= interrupt_cycle) begin
          $display("RESET after %0d cycles of reset_pre, %0d beats, %0d queries and %0d rows taken",
                   state_age, ingest_sent, query_sent, rows_taken);
          if (ingest_sent == ingest_count && query_sent == query_count && rows_taken == row_count) begin
            report_error("reset_pre finished before the reset, so no traffic was interrupted");
          end
          rst_n <= 1'b0;
          reset_under_test = 1'b1;
          state     = INTERRUPT;
          state_age = 0;
        end
        drive_streams(1'b0);
      end

      // Beats offered in the first cycle after reset
      INTERRUPT: begin
        if (state_age >= MID_RESET) begin
          if (load_case("reset")) begin
            restart_streams();
            checking  = 1'b1;
            rst_n     <= 1'b1;
            state     = RUN;
            state_age = 0;
            idle_age  = 0;
            offer_first();
          end else begin
            abort_run("cannot load case reset");
          end
        end else begin
          drive_streams(1'b0);
        end
      end

      RUN: begin
        drive_streams(1'b0);
        if (rows_taken == row_count && group_left[group_now] == 0 && ingest_sent == ingest_count &&
            query_sent == query_count) begin
          state     = DRAIN;
          state_age = 0;
        end
      end

      // Quiet period in which no further row may arrive
      DRAIN: begin
        drive_streams(1'b0);
        if (state_age >= DRAIN_CYCLES) begin
          if (test == "reset_entry" && !entry_done) begin
            start_entry();
          end else begin
            finish_run();
          end
        end
      end

      // Frame of the reset entry, with every beat but the last and the
      // phase's first seven queries
      ENTRY: begin
        drive_entry();
        if (ingest_sent == ingest_count - 1 && query_sent == query_count - 2) begin
          state     = ENTRY_WAIT;
          state_age = 0;
        end
      end

      // The seven rows finish and wait at the output. Then rst_n falls from
      // this register, and the last beat (word 20) and the eighth query are
      // offered in the same cycle, the last one before the reset's first
      // edge. The ninth query, which closes the phase, is never offered, so
      // the query port is open.
      ENTRY_WAIT: begin
        if (state_age >= ENTRY_SETTLE) begin
          check_entry_row();
          rst_n        <= 1'b0;
          ingest_valid <= 1'b1;
          ingest_data  <= ingest_memory[ingest_count][129:0];
          query_valid  <= 1'b1;
          query_data   <= query_memory[query_count - 1];
          entry_start  <= 1'b1;
          reset_under_test = 1'b1;
          state     = ENTRY_RESET;
          state_age = 0;
        end
      end

      // Reset of exactly 16 cycles. The beat and the query offered before
      // its first edge are transferred at that edge and dropped with the
      // reset. The first beat and query of case reset are offered from then
      // on and held until they are taken.
      ENTRY_RESET: begin
        if (state_age > 1) begin
          follow_reset_streams();
        end
        if (state_age == 1) begin
          if (ingest_valid && ingest_ready) begin
            ingest_sent = ingest_sent + 1;
          end
          if (query_valid && query_ready) begin
            query_sent = query_sent + 1;
          end
          $display("ENTRY %0d of %0d beats and %0d of %0d queries transferred by the first edge of reset, in cycle %0d",
                   ingest_sent, ingest_count, query_sent, query_count, cycle);
          if (load_case("reset")) begin
            restart_streams();
            offer_first();
          end else begin
            abort_run("cannot load case reset");
          end
        end
        if (state_age >= MID_RESET) begin
          checking  = 1'b1;
          rst_n     <= 1'b1;
          state     = RUN;
          state_age = 0;
          idle_age  = 0;
        end
      end

      default: begin
      end

    endcase

    // Watchdog
    if ((state == RUN || state == PRELUDE || state == ENTRY) && idle_age >= WATCHDOG_CYCLES) begin
      abort_run($sformatf("watchdog, no transfer for %0d cycles (ingest %0d of %0d, queries %0d of %0d, rows %0d of %0d)",
                          idle_age, ingest_sent, ingest_count, query_sent, query_count, rows_taken, row_count));
    end
    if (cycle >= MAX_CYCLES) begin
      abort_run("cycle limit reached");
    end
    if (errors >= MAX_ERRORS) begin
      abort_run("too many errors");
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol assertions
  // ---------------------------------------------------------------------------

  int           low_cycles    = 0;
  int           high_cycles   = 0;
  bit           reset_done    = 1'b0;
  bit           group_waiting = 1'b0;
  logic [144:0] group_held    = '0;

  // A reset under test lasts exactly the minimum, and the case's first beat
  // is offered in the first cycle after it
  task automatic check_release(int length);
    $display("RESET low for %0d cycles, released in cycle %0d", length, cycle);
    if (length < RESET_MINIMUM) begin
      report_error($sformatf("reset held low for %0d cycles, under the minimum of %0d",
                             length, RESET_MINIMUM));
    end else if (reset_under_test && length != RESET_MINIMUM) begin
      report_error($sformatf("reset under test held low for %0d cycles, not the minimum of %0d",
                             length, RESET_MINIMUM));
    end
    if (reset_under_test) begin
      if (ingest_valid) begin
        first_waiting = 1'b1;
        first_beat    = ingest_data;
      end else begin
        report_error("no ingest beat offered in the first cycle after reset");
      end
    end
    reset_under_test = 1'b0;
  endtask

  // Held from the first cycle until ready rises
  task automatic follow_first_beat();
    if (!first_waiting) begin
      return;
    end
    if (!ingest_valid || ingest_data !== first_beat) begin
      report_error("the ingest beat offered in the first cycle after reset was withdrawn");
      first_waiting = 1'b0;
    end else if (ingest_ready) begin
      $display("ACCESS ingest beat offered in cycle 1 after reset, taken in cycle %0d as ingest_ready rose",
               high_cycles);
      first_waiting = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (low_cycles > 0) begin
        check_release(low_cycles);
      end
      high_cycles = high_cycles + 1;
      low_cycles  = 0;
      follow_first_beat();
    end else begin
      low_cycles  = low_cycles + 1;
      high_cycles = 0;
    end
    if (low_cycles > RESET_PIPELINE) begin
      reset_done = 1'b1;
    end

    // Quiet in reset and until the partitions leave it. The ports close at
    // the first edge that samples rst_n low, and each edge samples the cycle
    // before it, so the values sampled from the second such edge on are
    // those of the reset.
    if (low_cycles > 1) begin
      assert (!ingest_ready && !query_ready && !group_valid)
      else report_error($sformatf("ready or valid high in the cycle after edge %0d of reset (ingest %b query %b group %b)",
                                  low_cycles - 1, ingest_ready, query_ready, group_valid));
    end
    if (reset_done && high_cycles > 0 && high_cycles <= RESET_PIPELINE) begin
      assert (!ingest_ready && !query_ready && !group_valid)
      else report_error($sformatf("ready or valid high %0d cycles after reset", high_cycles));
    end

    // Known control outputs
    if (reset_done) begin
      assert (!$isunknown({ingest_ready, query_ready, group_valid}))
      else report_error("unknown control output");
    end

    // Row held until taken
    if (rst_n && group_waiting) begin
      assert (group_valid && group_data == group_held)
      else report_error($sformatf("row dropped or changed before it was taken\n  held %s\n  now  %s (valid %b)",
                                  row_text(group_held), row_text(group_data), group_valid));
    end
    group_waiting <= rst_n && group_valid && !group_ready;
    group_held    <= group_data;

    check_entry_ports();
  end

  // Reset entry, edge by edge from the first that samples rst_n low: the
  // three ports high in the cycle before it, low from the cycle after it
  // to the cycle after the fourth edge that samples rst_n high, and
  // ingest_ready high from the fifth such edge on, with the beat offered
  // since the reset waiting.
  task automatic check_entry_ports();
    if (!entry_start || entry_over) begin
      return;
    end
    if (!rst_n && low_cycles == 1) begin
      if (!(ingest_ready && query_ready && group_valid)) begin
        report_error($sformatf("reset entry: ports not all high in the cycle before the first edge of reset (ingest_ready %b query_ready %b group_valid %b)",
                               ingest_ready, query_ready, group_valid));
      end
    end else if (!rst_n || high_cycles <= READY_EDGE) begin
      entry_cycles = entry_cycles + 1;
      if (ingest_ready || query_ready || group_valid) begin
        if (!rst_n) begin
          report_error($sformatf("reset entry: port high in the cycle after edge %0d of reset (ingest_ready %b query_ready %b group_valid %b)",
                                 low_cycles - 1, ingest_ready, query_ready, group_valid));
        end else begin
          report_error($sformatf("reset entry: port high in cycle %0d after reset (ingest_ready %b query_ready %b group_valid %b)",
                                 high_cycles, ingest_ready, query_ready, group_valid));
        end
      end else begin
        entry_low = entry_low + 1;
      end
    end else begin
      if (!ingest_ready || !ingest_valid) begin
        report_error($sformatf("reset entry: ingest_ready %b, ingest_valid %b in cycle %0d after reset, after the fifth edge that samples rst_n high",
                               ingest_ready, ingest_valid, high_cycles));
      end
      $display("ENTRY ports low in %0d of %0d cycles, from the cycle after the first edge of reset to cycle %0d after reset, ingest_ready high in cycle %0d",
               entry_low, entry_cycles, READY_EDGE, high_cycles);
      entry_over = 1'b1;
    end
  endtask

`ifdef PGE_TB_PROBES

  // ---------------------------------------------------------------------------
  // Bank read latency
  // ---------------------------------------------------------------------------

  // Built only by scripts/bank_latency.sh. The sign-off bench may not reach
  // into the design, so its build leaves these probes out.

  localparam int LANE_DEPTH = 64;

  logic [7:0] request_valid;
  logic [2:0] request_bank [8];
  logic [7:0] response_valid;

  // Partition ports, each straight from or into a register
  `define PGE_TB_LANE(i) \
    assign request_valid[i]  = dut.u_bank_``i.lane_req_valid; \
    assign request_bank[i]   = dut.u_bank_``i.lane_req_data[2:0]; \
    assign response_valid[i] = dut.u_bank_``i.lane_rsp_valid;

  `PGE_TB_LANE(0)
  `PGE_TB_LANE(1)
  `PGE_TB_LANE(2)
  `PGE_TB_LANE(3)
  `PGE_TB_LANE(4)
  `PGE_TB_LANE(5)
  `PGE_TB_LANE(6)
  `PGE_TB_LANE(7)

  `undef PGE_TB_LANE

  int issue_cycle [8][LANE_DEPTH];
  int issue_bank  [8][LANE_DEPTH];
  int lane_head   [8]    = '{default: 0};
  int lane_tail   [8]    = '{default: 0};
  int latency_min [8]    = '{default: 1 << 30};
  int latency_max [8]    = '{default: 0};
  int bank_reads  [8]    = '{default: 0};
  int lane_reads  [8]    = '{default: 0};
  int contended          = 0;

  // The lane input register takes lane_rsp_valid one cycle after the pin, so
  // a response at the pin in cycle 7 of a request is counted as cycle 8.
  always @(posedge clk) begin
    int slot;
    int bank;
    int latency;
    if (rst_n && test == "latency" && (state == RUN || state == DRAIN)) begin
      for (int i = 0; i < 8; i++) begin
        if (response_valid[i]) begin
          if (lane_head[i] == lane_tail[i]) begin
            report_error($sformatf("lane %0d response with no request", i));
          end else begin
            slot             = lane_head[i] % LANE_DEPTH;
            bank             = issue_bank[i][slot];
            latency          = cycle + 1 - issue_cycle[i][slot];
            lane_head[i]     = lane_head[i] + 1;
            lane_reads[i]    = lane_reads[i] + 1;
            bank_reads[bank] = bank_reads[bank] + 1;
            if (latency < latency_min[bank]) begin
              latency_min[bank] = latency;
            end
            if (latency > latency_max[bank]) begin
              latency_max[bank] = latency;
            end
          end
        end
      end

      // Requests of one lane only, so none waits for another lane
      for (int i = 0; i < 8; i++) begin
        if (request_valid[i]) begin
          for (int j = 0; j < 8; j++) begin
            if (j != i && lane_head[j] != lane_tail[j]) begin
              contended = contended + 1;
            end
          end
          if (lane_tail[i] - lane_head[i] >= LANE_DEPTH) begin
            report_error($sformatf("lane %0d has over %0d reads outstanding", i, LANE_DEPTH));
          end
          slot = lane_tail[i] % LANE_DEPTH;
          issue_cycle[i][slot] = cycle;
          issue_bank[i][slot]  = int'(request_bank[i]);
          lane_tail[i] = lane_tail[i] + 1;
        end
      end
    end
  end

  // Every bank the same latency, at most latency_bound cycles
  task automatic report_latency();
    int first;
    int longest;
    first   = -1;
    longest = 0;
    for (int i = 0; i < 8; i++) begin
      $display("LANE %0d: %0d reads", i, lane_reads[i]);
      if (lane_head[i] != lane_tail[i]) begin
        report_error($sformatf("lane %0d has %0d reads without a response", i, lane_tail[i] - lane_head[i]));
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_reads[b] == 0) begin
        report_error($sformatf("bank %0d was never read", b));
        continue;
      end
      $display("LATENCY bank %0d: %0d cycles over %0d reads", b, latency_max[b], bank_reads[b]);
      if (latency_min[b] != latency_max[b]) begin
        report_error($sformatf("bank %0d latency varies from %0d to %0d cycles",
                               b, latency_min[b], latency_max[b]));
      end
      if (latency_max[b] > latency_bound) begin
        report_error($sformatf("bank %0d latency of %0d cycles above the bound of %0d",
                               b, latency_max[b], latency_bound));
      end
      if (first < 0) begin
        first = b;
      end else if (latency_max[b] != latency_max[first]) begin
        report_error($sformatf("bank %0d latency of %0d cycles differs from bank %0d's %0d",
                               b, latency_max[b], first, latency_max[first]));
      end
      if (latency_max[b] > longest) begin
        longest = latency_max[b];
      end
    end
    if (contended > 0) begin
      report_error($sformatf("%0d requests issued while another lane had reads outstanding", contended));
    end
    $display("FIGURE bank_read_latency %0d", longest);
  endtask

`endif

endmodule
