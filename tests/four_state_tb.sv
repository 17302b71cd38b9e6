// =============================================================================
// four_state_tb.sv    Unknown control outputs after reset
// =============================================================================

module four_state_tb;

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_QUERIES = 8192;
  localparam int MAX_REPORTS = 10;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  int    reset_cycles = 16;
  int    check_cycles = 600;
  string case_base    = "tests/cases/phases";

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cycles=%d", check_cycles));
    void'($value$plusargs("case=%s", case_base));
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic [129:0] ingest_data  = '0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [43:0]  query_data   = '0;
  logic         query_valid  = 1'b0;
  logic         query_ready;
  logic [144:0] group_data;
  logic         group_valid;
  logic         group_ready  = 1'b1;
  logic         scan_en      = 1'b0;
  logic [35:0]  scan_in      = '0;
  logic [35:0]  scan_out;

  always #1 clk = ~clk;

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
  // Checks
  // ---------------------------------------------------------------------------

  int cycle         = 0;
  int samples       = 0;
  int unknowns      = 0;
  int first_unknown = 0;
  int last_unknown  = 0;
  int lane_requests = 0;
  int bank_replies  = 0;
  int lane_rows     = 0;

  function automatic void report_unknown(string name, logic [144:0] value);
    unknowns = unknowns + 1;
    if (first_unknown == 0) begin
      first_unknown = cycle;
    end
    last_unknown = cycle;
    if (unknowns <= MAX_REPORTS) begin
      $display("UNKNOWN cycle %0d: %s = %0h", cycle, name, value);
    end
  endfunction

  function automatic void check_control(string name, logic value);
    samples = samples + 1;
    if (value !== 1'b0 && value !== 1'b1) begin
      report_unknown(name, {144'd0, value});
    end
  endfunction

  // Data must be known only while its valid is high
  function automatic void check_data(string name, logic valid, logic [144:0] value);
    if (valid === 1'b1 && ^value === 1'bx) begin
      report_unknown(name, value);
    end
  endfunction

  function automatic void check_top();
    check_control("ingest_ready", ingest_ready);
    check_control("query_ready", query_ready);
    check_control("group_valid", group_valid);
    for (int i = 0; i < 36; i++) begin
      check_control($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
    check_data("group_data", group_valid, group_data);
  endfunction

  function automatic void check_bank(
    int           bank,
    logic         load_credit,
    logic         query_credit,
    logic         row_valid,
    logic [144:0] row_data,
    logic         req_valid,
    logic [31:0]  req_data,
    logic         rsp_valid,
    logic [129:0] rsp_data
  );
    string prefix;
    prefix = $sformatf("u_bank_%0d.", bank);
    check_control({prefix, "load_credit"}, load_credit);
    check_control({prefix, "lane_query_credit"}, query_credit);
    check_control({prefix, "lane_row_valid"}, row_valid);
    check_control({prefix, "lane_req_valid"}, req_valid);
    check_control({prefix, "bank_rsp_valid"}, rsp_valid);
    check_data({prefix, "lane_row_data"}, row_valid, row_data);
    check_data({prefix, "lane_req_data"}, req_valid, {113'd0, req_data});
    check_data({prefix, "bank_rsp_data"}, rsp_valid, {15'd0, rsp_data});
    lane_requests = lane_requests + int'(req_valid === 1'b1);
    bank_replies  = bank_replies + int'(rsp_valid === 1'b1);
    lane_rows     = lane_rows + int'(row_valid === 1'b1);
  endfunction

  function automatic void check_outputs();
    check_top();
    check_bank(0, dut.u_bank_0.load_credit, dut.u_bank_0.lane_query_credit,
               dut.u_bank_0.lane_row_valid, dut.u_bank_0.lane_row_data,
               dut.u_bank_0.lane_req_valid, dut.u_bank_0.lane_req_data,
               dut.u_bank_0.bank_rsp_valid, dut.u_bank_0.bank_rsp_data);
    check_bank(1, dut.u_bank_1.load_credit, dut.u_bank_1.lane_query_credit,
               dut.u_bank_1.lane_row_valid, dut.u_bank_1.lane_row_data,
               dut.u_bank_1.lane_req_valid, dut.u_bank_1.lane_req_data,
               dut.u_bank_1.bank_rsp_valid, dut.u_bank_1.bank_rsp_data);
    check_bank(2, dut.u_bank_2.load_credit, dut.u_bank_2.lane_query_credit,
               dut.u_bank_2.lane_row_valid, dut.u_bank_2.lane_row_data,
               dut.u_bank_2.lane_req_valid, dut.u_bank_2.lane_req_data,
               dut.u_bank_2.bank_rsp_valid, dut.u_bank_2.bank_rsp_data);
    check_bank(3, dut.u_bank_3.load_credit, dut.u_bank_3.lane_query_credit,
               dut.u_bank_3.lane_row_valid, dut.u_bank_3.lane_row_data,
               dut.u_bank_3.lane_req_valid, dut.u_bank_3.lane_req_data,
               dut.u_bank_3.bank_rsp_valid, dut.u_bank_3.bank_rsp_data);
    check_bank(4, dut.u_bank_4.load_credit, dut.u_bank_4.lane_query_credit,
               dut.u_bank_4.lane_row_valid, dut.u_bank_4.lane_row_data,
               dut.u_bank_4.lane_req_valid, dut.u_bank_4.lane_req_data,
               dut.u_bank_4.bank_rsp_valid, dut.u_bank_4.bank_rsp_data);
    check_bank(5, dut.u_bank_5.load_credit, dut.u_bank_5.lane_query_credit,
               dut.u_bank_5.lane_row_valid, dut.u_bank_5.lane_row_data,
               dut.u_bank_5.lane_req_valid, dut.u_bank_5.lane_req_data,
               dut.u_bank_5.bank_rsp_valid, dut.u_bank_5.bank_rsp_data);
    check_bank(6, dut.u_bank_6.load_credit, dut.u_bank_6.lane_query_credit,
               dut.u_bank_6.lane_row_valid, dut.u_bank_6.lane_row_data,
               dut.u_bank_6.lane_req_valid, dut.u_bank_6.lane_req_data,
               dut.u_bank_6.bank_rsp_valid, dut.u_bank_6.bank_rsp_data);
    check_bank(7, dut.u_bank_7.load_credit, dut.u_bank_7.lane_query_credit,
               dut.u_bank_7.lane_row_valid, dut.u_bank_7.lane_row_data,
               dut.u_bank_7.lane_req_valid, dut.u_bank_7.lane_req_data,
               dut.u_bank_7.bank_rsp_valid, dut.u_bank_7.bank_rsp_data);
  endfunction

  // ---------------------------------------------------------------------------
  // Case stream
  // ---------------------------------------------------------------------------

  logic [131:0] ingest_memory [MAX_BEATS + 1];
  logic [43:0]  query_memory  [MAX_QUERIES + 1];

  int ingest_count  = 0;
  int query_count   = 0;
  int beats_taken   = 0;
  int queries_taken = 0;
  int rows_taken    = 0;

  function automatic bit hex_line(string line);
    byte character;
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F") || character == " " || character == "\n" ||
            character == "\r")) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Line 0 of a case file is the number of entries
  function automatic bit read_case_file(string path, bit query_file);
    int           handle;
    int           line_number;
    int           index;
    string        line;
    logic [131:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR %s: cannot open", path);
      return 1'b0;
    end
    line_number = 0;
    index       = 0;
    while ($fgets(line, handle)) begin
      line_number = line_number + 1;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      value = 'x;
      if (!hex_line(line) || $sscanf(line, "%h", value) != 1 || ^value === 1'bx ||
          index > (query_file ? MAX_QUERIES : MAX_BEATS)) begin
        $display("ERROR %s line %0d: not read", path, line_number);
        $fclose(handle);
        return 1'b0;
      end
      if (query_file) begin
        query_memory[index] = value[43:0];
      end else begin
        ingest_memory[index] = value;
      end
      index = index + 1;
    end
    $fclose(handle);
    if (index < 1 || index - 1 != int'(query_file ? query_memory[0] : ingest_memory[0])) begin
      $display("ERROR %s: %0d entries do not match the count in line 0", path, index - 1);
      return 1'b0;
    end
    if (query_file) begin
      query_count = index - 1;
    end else begin
      ingest_count = index - 1;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case();
    return read_case_file({case_base, ".ingest.hex"}, 1'b0) &&
           read_case_file({case_base, ".query.hex"}, 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int ingest_index = 1;
  int query_index  = 1;
  bit ingest_take;
  bit query_take;
  bit row_take;

  // Each beat is offered in order and held until taken
  task automatic offer();
    ingest_valid <= (ingest_index <= ingest_count);
    ingest_data  <= ingest_memory[ingest_index][129:0];
    query_valid  <= (query_index <= query_count);
    query_data   <= query_memory[query_index];
  endtask

  initial begin
    #0;
    if (!load_case()) begin
      $display("FOUR STATE FAIL");
      $finish;
    end
    if (reset_cycles < 0 || check_cycles < 1) begin
      $display("ERROR bad run options");
      $display("FOUR STATE FAIL");
      $finish;
    end

    // Reset with every input known
    rst_n = (reset_cycles == 0);
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    offer();

    // Stream and check
    for (cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      check_outputs();
      ingest_take = (ingest_valid && ingest_ready === 1'b1);
      query_take  = (query_valid && query_ready === 1'b1);
      row_take    = (group_valid === 1'b1 && group_ready);

      @(posedge clk);
      if (ingest_take) begin
        ingest_index = ingest_index + 1;
        beats_taken  = beats_taken + 1;
      end
      if (query_take) begin
        query_index   = query_index + 1;
        queries_taken = queries_taken + 1;
      end
      if (row_take) begin
        rows_taken = rows_taken + 1;
      end
      offer();

      // Hold the output one cycle in four
      group_ready <= (cycle % 4 != 3);
    end

    // Verdict
    $display("case                     %0s", case_base);
    $display("reset cycles             %0d", reset_cycles);
    $display("cycles checked           %0d", check_cycles);
    $display("control bits per cycle   %0d", samples / check_cycles);
    $display("ingest beats taken       %0d of %0d", beats_taken, ingest_count);
    $display("queries taken            %0d of %0d", queries_taken, query_count);
    $display("rows delivered           %0d", rows_taken);
    $display("lane requests            %0d", lane_requests);
    $display("bank responses           %0d", bank_replies);
    $display("lane rows                %0d", lane_rows);
    $display("unknown samples          %0d", unknowns);
    if (unknowns != 0) begin
      $display("unknown in cycles        %0d to %0d", first_unknown, last_unknown);
    end
    if (unknowns == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
