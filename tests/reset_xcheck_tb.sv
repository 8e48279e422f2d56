// ============================================================================
// reset_xcheck_tb.sv : four-state reset check of the flattened RTL
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam integer MAX_BEATS    = 4096;
  localparam integer MAX_WORDS    = 4096;
  localparam integer BURST_BEATS  = 40;
  localparam integer CYCLE_LIMIT  = 4000;
  localparam integer ERRORS_SHOWN = 20;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  reg          clk;
  reg          rst_n;
  reg          srs_valid;
  reg  [127:0] srs_data;
  reg          srs_last;
  reg          rsp_ready;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire         srs_ready;
  wire         rsp_valid;
  wire [63:0]  rsp_data;
  wire [7:0]   scan_out;

  bps dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .srs_valid (srs_valid),
    .srs_ready (srs_ready),
    .srs_data  (srs_data),
    .srs_last  (srs_last),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  reg [128:0] beat_mem   [0:MAX_BEATS];
  reg [63:0]  expect_mem [0:MAX_WORDS];
  reg [63:0]  selection_expect [0:MAX_WORDS-1];
  reg [63:0]  read_expect      [0:MAX_WORDS-1];
  integer     beat_total;
  integer     word_total;
  integer     selection_total;
  integer     read_total;

  reg [1023:0] case_path;
  reg [1023:0] beats_path;
  reg [1023:0] expect_path;

  integer errors;
  integer cycle;

  task fail_now(input [1023:0] text);
    begin
      $display("ERROR %0s", text);
      $display("RESET XCHECK FAIL");
      $fatal(1);
    end
  endtask

  task report(input [1023:0] text);
    begin
      errors = errors + 1;
      if (errors <= ERRORS_SHOWN)
        $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  task report_word(input [127:0] kind, input [63:0] seen, input [63:0] expected);
    begin
      errors = errors + 1;
      if (errors <= ERRORS_SHOWN)
        $display("ERROR cycle %0d: %0s %016h, expected %016h", cycle, kind, seen, expected);
    end
  endtask

  // Count line of a hex file, or -1 when it cannot be read
  function integer count_line(input [1023:0] path);
    integer handle;
    integer fields;
    reg [31:0] count;
    begin
      count_line = -1;
      handle = $fopen(path, "r");
      if (handle != 0) begin
        fields = $fscanf(handle, "%h", count);
        $fclose(handle);
        if (fields == 1 && ^count !== 1'bx)
          count_line = count;
      end
    end
  endfunction

  integer i;

  task load_case;
    begin
      if (!$value$plusargs("case=%s", case_path))
        fail_now("no +case= given");
      beats_path  = {case_path, "/seg0_beats.hex"};
      expect_path = {case_path, "/seg0_expect.hex"};
      beat_total  = count_line(beats_path);
      word_total  = count_line(expect_path);
      if (beat_total <= 0 || word_total < 0 || beat_total > MAX_BEATS || word_total > MAX_WORDS)
        fail_now("case files missing, empty or unreadable");

      for (i = 0; i <= MAX_BEATS; i = i + 1)
        beat_mem[i] = {129{1'b1}};
      for (i = 0; i <= MAX_WORDS; i = i + 1)
        expect_mem[i] = {64{1'b1}};
      $readmemh(beats_path, beat_mem, 0, beat_total);
      $readmemh(expect_path, expect_mem, 0, word_total);
      for (i = 1; i <= beat_total; i = i + 1)
        if (beat_mem[i] === {129{1'b1}} || ^beat_mem[i] === 1'bx)
          fail_now("beat missing or unreadable");

      // Expected words by kind, as on the port the two orders are free
      selection_total = 0;
      read_total = 0;
      for (i = 1; i <= word_total; i = i + 1) begin
        if (expect_mem[i] === {64{1'b1}} || ^expect_mem[i] === 1'bx)
          fail_now("expected word missing or unreadable");
        if (expect_mem[i][3:0] == 4'd3) begin
          read_expect[read_total] = expect_mem[i];
          read_total = read_total + 1;
        end else begin
          selection_expect[selection_total] = expect_mem[i];
          selection_total = selection_total + 1;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial clk = 1'b0;
  always #0.444 clk = ~clk;

  // --------------------------------------------------------------------------
  // One cycle: checks and stimulus at the falling edge
  // --------------------------------------------------------------------------
  integer beat_next;
  integer beat_limit;
  integer selection_seen;
  integer read_seen;

  task step;
    begin
      @(negedge clk);
      cycle = cycle + 1;

      if (srs_ready !== 1'b0 && srs_ready !== 1'b1)
        report("srs_ready unknown");
      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1)
        report("rsp_valid unknown");
      if (^scan_out === 1'bx)
        report("scan_out unknown");
      if (rsp_valid === 1'b1 && ^rsp_data === 1'bx)
        report("rsp_data unknown while rsp_valid is high");

      // Output words against the case
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && ^rsp_data !== 1'bx) begin
        if (rsp_data[3:0] == 4'd3) begin
          if (read_seen >= read_total || rsp_data !== read_expect[read_seen])
            report_word("read response", rsp_data, read_expect[read_seen]);
          read_seen = read_seen + 1;
        end else begin
          if (selection_seen >= selection_total || rsp_data !== selection_expect[selection_seen])
            report_word("selection word", rsp_data, selection_expect[selection_seen]);
          selection_seen = selection_seen + 1;
        end
      end

      // Beat for the coming edge, and its transfer when srs_ready is high
      rst_n = 1'b1;
      if (beat_next < beat_limit) begin
        srs_valid = 1'b1;
        srs_data  = beat_mem[beat_next + 1][127:0];
        srs_last  = beat_mem[beat_next + 1][128];
        if (srs_ready === 1'b1)
          beat_next = beat_next + 1;
      end else begin
        srs_valid = 1'b0;
        srs_data  = {128{1'bx}};
        srs_last  = 1'bx;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every register starts unknown. Only rst_n and the stream controls are
  // driven, and rst_n is low at exactly one rising edge. The outputs are
  // checked from the falling edge after that edge on.
  initial begin
    errors         = 0;
    cycle          = 0;
    beat_next      = 0;
    selection_seen = 0;
    read_seen      = 0;
    rst_n          = 1'b0;
    srs_valid      = 1'b0;
    srs_data       = {128{1'bx}};
    srs_last       = 1'bx;
    rsp_ready      = 1'b1;
    scan_en        = 1'b0;
    scan_in        = 8'hxx;
    load_case;
    beat_limit = (beat_total < BURST_BEATS) ? beat_total : BURST_BEATS;

    step;
    while (cycle < CYCLE_LIMIT && !(beat_next == beat_limit && selection_seen >= 2 && read_seen >= 1))
      step;

    if (beat_next < beat_limit)
      report("burst not accepted");
    if (selection_seen < 2)
      report("no selection seen");
    if (read_seen < 1)
      report("no read response seen");
    $display("%0d cycles, %0d beats, %0d selection words, %0d read words, %0d errors",
             cycle, beat_next, selection_seen, read_seen, errors);
    if (errors != 0) begin
      $display("RESET XCHECK FAIL");
      $fatal(1);
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
