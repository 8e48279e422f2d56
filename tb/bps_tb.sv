// ============================================================================
// bps_tb.sv : Ozona-BPS top-level self-checking testbench
// ============================================================================

module bps_tb;

  // --------------------------------------------------------------------------
  // Limits and figures
  // --------------------------------------------------------------------------
  localparam int     MAX_BEATS       = 16384;
  localparam int     MAX_WORDS       = 8192;
  localparam int     MAX_PACKETS     = 8192;
  localparam int     VECTOR_CYCLES   = 528;
  localparam int     IDLE_LIMIT      = 20000;
  localparam int     QUIET_CYCLES    = 1200;
  localparam longint WATCHDOG_CYCLES = 2000000;
  localparam int     ERRORS_SHOWN    = 30;
  localparam int     RESET_POINTS    = 6;

  // Port-visible search latency at LANES = 3, port interface section 7
  localparam int     L_SEL           = 737;

  // Results port behaviour
  localparam int     SINK_READY      = 0;
  localparam int     SINK_RANDOM     = 1;
  localparam int     SINK_LONG       = 2;
  localparam int     SINK_HOLD       = 3;
  localparam int     SINK_VARY       = 4;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         srs_valid = 1'b0;
  logic         srs_ready;
  logic [127:0] srs_data  = '0;
  logic         srs_last  = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [63:0]  rsp_data;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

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
  // Clock and watchdog
  // --------------------------------------------------------------------------
  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Errors and random numbers
  // --------------------------------------------------------------------------
  longint      cycle        = 0;
  int          error_count  = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (error_count == ERRORS_SHOWN + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Segment data
  // --------------------------------------------------------------------------
  string        test_name = "";
  int           segment_total = 0;
  int           segment = 0;

  logic [128:0] beat_mem   [0:MAX_BEATS];
  logic [63:0]  expect_mem [0:MAX_WORDS];
  int           beat_total = 0;

  logic [63:0]  selection_expect [0:MAX_WORDS-1];
  logic [63:0]  read_expect      [0:MAX_WORDS-1];
  int           selection_total = 0;
  int           selection_taken = 0;
  int           read_total = 0;
  int           read_taken = 0;

  int           packet_first [0:MAX_PACKETS-1];
  int           packet_final [0:MAX_PACKETS-1];
  int           packet_total = 0;

  function automatic string segment_path(int number, string kind);
    return $sformatf("tests/cases/%s/seg%0d_%s.hex", test_name, number, kind);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Count line of a hex file, or -1 when it cannot be read
  function automatic int count_line(string path);
    int handle;
    int fields;
    logic [31:0] count;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    fields = $fscanf(handle, "%h", count);
    $fclose(handle);
    if (fields != 1 || $isunknown(count))
      return -1;
    return int'(count);
  endfunction

  function automatic logic [127:0] beat_data(int index);
    return beat_mem[index + 1][127:0];
  endfunction

  function automatic logic beat_end(int index);
    return beat_mem[index + 1][128];
  endfunction

  function automatic int packet_length(int number);
    return packet_final[number] - packet_first[number] + 1;
  endfunction

  function automatic logic [3:0] packet_type(int number);
    return beat_data(packet_first[number])[3:0];
  endfunction

  function automatic bit packet_is_vector(int number);
    return packet_type(number) == 4'd1 && packet_length(number) == 9;
  endfunction

  function automatic bit packet_opens(int number);
    return packet_is_vector(number) && beat_data(packet_first[number])[20];
  endfunction

  function automatic bit packet_closes(int number);
    return packet_is_vector(number) && beat_data(packet_first[number])[21];
  endfunction

  // Unfilled entries keep an all-ones pattern, which no beat or word uses,
  // so a file shorter than its count line is caught.
  function automatic bit load_segment(int number);
    string beats_path;
    string expect_path;
    int    word_total;
    int    start;
    logic [3:0] kind;

    beats_path  = segment_path(number, "beats");
    expect_path = segment_path(number, "expect");
    beat_total  = count_line(beats_path);
    word_total  = count_line(expect_path);
    if (beat_total < 0 || word_total < 0) begin
      report_error($sformatf("cannot read %s or %s", beats_path, expect_path));
      beat_total = 0;
      return 0;
    end
    if (beat_total > MAX_BEATS || word_total > MAX_WORDS) begin
      report_error($sformatf("segment %0d too large: %0d beats, %0d words", number, beat_total, word_total));
      beat_total = 0;
      return 0;
    end

    for (int i = 0; i <= MAX_BEATS; i++)
      beat_mem[i] = '1;
    for (int i = 0; i <= MAX_WORDS; i++)
      expect_mem[i] = '1;
    $readmemh(beats_path, beat_mem);
    $readmemh(expect_path, expect_mem);
    for (int i = 1; i <= beat_total; i++)
      if (beat_mem[i] === '1 || $isunknown(beat_mem[i])) begin
        report_error($sformatf("%s: beat %0d missing or unreadable", beats_path, i - 1));
        beat_total = 0;
        return 0;
      end
    for (int i = 1; i <= word_total; i++)
      if (expect_mem[i] === '1 || $isunknown(expect_mem[i])) begin
        report_error($sformatf("%s: word %0d missing or unreadable", expect_path, i - 1));
        beat_total = 0;
        return 0;
      end

    // Expected words by kind
    selection_total = 0;
    read_total = 0;
    for (int i = 1; i <= word_total; i++) begin
      kind = expect_mem[i][3:0];
      if (kind == 4'd8 || kind == 4'd9) begin
        selection_expect[selection_total] = expect_mem[i];
        selection_total++;
      end else if (kind == 4'd3) begin
        read_expect[read_total] = expect_mem[i];
        read_total++;
      end else begin
        report_error($sformatf("%s: word %0d has type %0d", expect_path, i - 1, kind));
      end
    end

    // Packet boundaries
    packet_total = 0;
    start = 0;
    for (int i = 0; i < beat_total; i++)
      if (beat_end(i) || i == beat_total - 1) begin
        if (packet_total < MAX_PACKETS) begin
          packet_first[packet_total] = start;
          packet_final[packet_total] = i;
          packet_total++;
        end
        start = i + 1;
      end

    $display("segment %0d: %0d beats, %0d packets, %0d selection words, %0d read words",
             number, beat_total, packet_total, selection_total, read_total);
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle state
  // --------------------------------------------------------------------------
  int     beat_next     = 0;
  int     beat_limit    = 0;
  bit     beat_shown    = 0;
  longint beat_cycle    = -1;
  int     gap_percent   = 0;
  bit     gap_vary      = 0;

  int     sink_mode     = SINK_READY;
  int     stall_percent = 0;
  int     sink_stretch  = 0;
  bit     sink_level    = 1;
  bit     sink_pulse    = 0;

  // rst_n is low from time zero, so the first edge is a reset edge
  int     reset_request     = 0;
  int     reset_hold        = 2;
  bit     reset_seen        = 1;
  bit     reset_on_transfer = 0;
  bit     pin_low           = 1;
  longint release_cycle     = -1;
  bit     first_beat_due    = 0;
  bit     word_stalled  = 0;
  logic [63:0] stalled_data = '0;
  bit     pair_open     = 0;
  longint progress_cycle = 0;
  int     valid_run     = 0;
  logic [63:0] valid_word = '0;

  bit     latency_armed = 0;
  longint latency_start = 0;
  longint latency_value = -1;

  longint first_selection_cycle = -1;
  longint last_selection_cycle  = -1;
  int     selection_pairs_seen  = 0;

  // --------------------------------------------------------------------------
  // Output word check
  // --------------------------------------------------------------------------
  task automatic take_word(logic [63:0] word);
    logic [3:0] kind;
    kind = word[3:0];

    if (pair_open && kind != 4'd9)
      report_error($sformatf("word %016h between the two words of a selection", word));
    pair_open = (kind == 4'd8);

    if (kind == 4'd8 || kind == 4'd9) begin
      if (selection_taken >= selection_total)
        report_error($sformatf("segment %0d: extra selection word %016h", segment, word));
      else if (word !== selection_expect[selection_taken])
        report_error($sformatf("segment %0d: selection word %0d is %016h, expected %016h",
                               segment, selection_taken, word, selection_expect[selection_taken]));
      selection_taken++;
      if (kind == 4'd8) begin
        if (first_selection_cycle < 0)
          first_selection_cycle = cycle;
        last_selection_cycle = cycle;
        selection_pairs_seen++;
      end
    end else if (kind == 4'd3) begin
      if (read_taken >= read_total)
        report_error($sformatf("segment %0d: extra read response %016h", segment, word));
      else if (word !== read_expect[read_taken])
        report_error($sformatf("segment %0d: read response %0d is %016h, expected %016h",
                               segment, read_taken, word, read_expect[read_taken]));
      read_taken++;
    end else begin
      report_error($sformatf("segment %0d: word %016h has unknown type %0d", segment, word, kind));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus decisions
  // --------------------------------------------------------------------------
  function automatic bit source_idle();
    if (gap_vary && cycle % 256 == 0)
      case (next_random() % 4)
        0: gap_percent = 0;
        1: gap_percent = 10;
        2: gap_percent = 50;
        default: gap_percent = 90;
      endcase
    return gap_percent > 0 && chance(gap_percent);
  endfunction

  function automatic bit sink_ready();
    if (sink_pulse) begin
      sink_pulse = 0;
      return 1;
    end
    case (sink_mode)
      SINK_READY:  return 1;
      SINK_HOLD:   return 0;
      SINK_RANDOM: return !chance(stall_percent);
      SINK_VARY: begin
        if (cycle % 300 == 0)
          case (next_random() % 4)
            0: stall_percent = 0;
            1: stall_percent = 30;
            2: stall_percent = 70;
            default: stall_percent = 100;
          endcase
        return !chance(stall_percent);
      end
      default: begin
        // Long stretches low, short bursts high, some with one-cycle toggles
        if (sink_stretch == 0) begin
          sink_level = !sink_level;
          if (sink_level)
            sink_stretch = chance(30) ? 24 : pick(1, 6);
          else
            sink_stretch = pick(1000, 3000);
        end
        sink_stretch--;
        if (sink_level && sink_stretch < 24 && sink_stretch > 6)
          return sink_stretch[0];
        return sink_level;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One clock cycle
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge and outputs are read there, so the
  // transfers at the next rising edge are known without races.
  task automatic step();
    logic        ready_seen;
    logic        valid_seen;
    logic [63:0] data_seen;
    bit          beat_moves;
    bit          word_moves;

    @(negedge clk);
    cycle++;
    ready_seen = srs_ready;
    valid_seen = rsp_valid;
    data_seen  = rsp_data;

    // Handshakes low through reset
    if (reset_hold > 0) begin
      if (ready_seen !== 1'b0)
        report_error($sformatf("srs_ready is %b during reset", ready_seen));
      if (valid_seen !== 1'b0)
        report_error($sformatf("rsp_valid is %b during reset", valid_seen));
    end else if (reset_seen) begin
      if ($isunknown(ready_seen) || $isunknown(valid_seen))
        report_error($sformatf("srs_ready %b, rsp_valid %b after reset", ready_seen, valid_seen));
      if (valid_seen === 1'b1 && $isunknown(data_seen))
        report_error($sformatf("rsp_data %016h unknown while valid", data_seen));
    end

    // Stalled word held
    if (word_stalled) begin
      if (valid_seen !== 1'b1)
        report_error("rsp_valid fell while rsp_ready was low");
      else if (data_seen !== stalled_data)
        report_error($sformatf("rsp_data changed from %016h to %016h while stalled", stalled_data, data_seen));
    end

    if (valid_seen === 1'b1) begin
      valid_run  = (data_seen === valid_word) ? valid_run + 1 : 1;
      valid_word = data_seen;
    end else begin
      valid_run = 0;
    end

    if (latency_armed && valid_seen === 1'b1 && data_seen[3:0] == 4'd8) begin
      latency_value = cycle - latency_start;
      latency_armed = 0;
    end

    // Reset pin
    rst_n = (reset_request == 0);
    if (reset_request > 0)
      reset_request--;
    if (rst_n && pin_low) begin
      release_cycle  = cycle;
      first_beat_due = 1;
    end

    // Input beat
    if (!beat_shown) begin
      if (beat_next < beat_limit && beat_next < beat_total && !source_idle()) begin
        beat_shown = 1;
        srs_valid  = 1'b1;
        srs_data   = beat_data(beat_next);
        srs_last   = beat_end(beat_next);
      end else begin
        srs_valid = 1'b0;
        srs_data  = {next_random(), next_random(), next_random(), next_random()};
        srs_last  = next_random() % 2 == 1;
      end
    end

    // Output ready
    rsp_ready = sink_ready();

    // Transfers at the coming edge
    beat_moves = srs_valid && ready_seen === 1'b1;
    word_moves = valid_seen === 1'b1 && rsp_ready;
    if (beat_moves) begin
      beat_shown     = 0;
      beat_cycle     = cycle;
      beat_next++;
      progress_cycle = cycle;
    end
    if (word_moves) begin
      take_word(data_seen);
      progress_cycle = cycle;
    end

    // First beat after a reset. srs_ready is low through the cycle after the
    // release edge, and then the empty block must take a beat at least every
    // two cycles, so a beat offered throughout moves at the second or third
    // edge after release.
    if (first_beat_due && cycle - release_cycle >= 2) begin
      if (beat_moves) begin
        first_beat_due = 0;
        if (test_name == "reset")
          $display("reset: first beat taken %0d cycles after the release edge", cycle - release_cycle);
      end else if (!srs_valid) begin
        first_beat_due = 0;
      end else if (cycle - release_cycle >= 3) begin
        first_beat_due = 0;
        report_error("no beat taken by the third edge after the reset's release edge");
      end
    end

    // Reset at an edge that moves a beat and a word
    if (reset_on_transfer && beat_moves && word_moves) begin
      rst_n             = 1'b0;
      reset_on_transfer = 0;
    end

    word_stalled = valid_seen === 1'b1 && !rsp_ready && rst_n;
    stalled_data = data_seen;

    // Reset window
    if (!rst_n) begin
      reset_hold = 2;
      reset_seen = 1;
    end else if (reset_hold > 0) begin
      reset_hold--;
    end
    pin_low = !rst_n;
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  function automatic bit work_left();
    return beat_next < beat_total || selection_taken < selection_total || read_taken < read_total;
  endfunction

  function automatic string tally();
    return $sformatf("beats %0d/%0d, selection words %0d/%0d, read words %0d/%0d",
                     beat_next, beat_total, selection_taken, selection_total, read_taken, read_total);
  endfunction

  // Reset of the given length, then the next segment's data in place of the
  // current one. The transfers at the first reset edge are still checked.
  // Length 0 continues a reset whose edge the last step has already set.
  task automatic reset_and_load(int length, int number);
    reset_request = length;
    step();
    segment         = number;
    beat_next       = 0;
    beat_limit      = 0;
    beat_shown      = 0;
    selection_taken = 0;
    read_taken      = 0;
    pair_open       = 0;
    latency_armed   = 0;
    first_selection_cycle = -1;
    last_selection_cycle  = -1;
    selection_pairs_seen  = 0;
    void'(load_segment(number));
    beat_limit = beat_total;
    while (reset_request > 0)
      step();
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  // Every beat sent, every expected word taken, then a quiet window for extras
  task automatic finish_segment();
    int saved_sink;
    progress_cycle = cycle;
    while (work_left()) begin
      step();
      if (cycle - progress_cycle > IDLE_LIMIT) begin
        report_error($sformatf("segment %0d: no transfer for %0d cycles, %s", segment, IDLE_LIMIT, tally()));
        return;
      end
    end
    saved_sink = sink_mode;
    sink_mode  = SINK_READY;
    wait_cycles(QUIET_CYCLES);
    sink_mode  = saved_sink;
  endtask

  // Steps until the given number of beats is accepted, or reports the point as missed
  task automatic wait_beats(int count, string point);
    longint start;
    start = cycle;
    while (beat_next < count) begin
      step();
      if (cycle - start > IDLE_LIMIT) begin
        report_error($sformatf("segment %0d: %s not reached, %s", segment, point, tally()));
        return;
      end
    end
  endtask

  // Workload throughput over the users after the first
  real    span_cycles  = 0.0;
  int     span_vectors = 0;

  task automatic measure_throughput();
    int users;
    int vectors;
    int first_user_vectors;
    users = 0;
    vectors = 0;
    first_user_vectors = 0;
    for (int p = 0; p < packet_total; p++)
      if (packet_is_vector(p)) begin
        vectors++;
        if (packet_closes(p)) begin
          if (users == 0)
            first_user_vectors = vectors;
          users++;
        end
      end
    if (selection_pairs_seen >= 2) begin
      span_cycles  += real'(last_selection_cycle - first_selection_cycle);
      span_vectors += vectors - first_user_vectors;
    end
  endtask

  task automatic run_streaming();
    for (int number = 0; number < segment_total; number++) begin
      reset_and_load(number == 0 ? 4 : 1, number);
      finish_segment();
      if (test_name == "workload")
        measure_throughput();
    end
  endtask

  // Packet by packet from an idle block, timing each single-vector user
  task automatic run_latency();
    int measured;
    measured = 0;
    for (int number = 0; number < segment_total; number++) begin
      reset_and_load(number == 0 ? 4 : 1, number);
      beat_limit = 0;
      for (int p = 0; p < packet_total; p++) begin
        beat_limit = packet_final[p] + 1;
        wait_beats(beat_limit, $sformatf("packet %0d", p));
        if (packet_closes(p)) begin
          latency_start = beat_cycle;
          latency_value = -1;
          latency_armed = packet_opens(p);
          wait_cycles(4);
          while (latency_armed && cycle - latency_start < 8 * L_SEL)
            step();
          if (latency_armed) begin
            report_error($sformatf("segment %0d: no selection within %0d cycles of packet %0d", number, 8 * L_SEL, p));
            latency_armed = 0;
          end else if (latency_value >= 0) begin
            measured++;
            $display("latency %0d cycles, tag %04h", latency_value, beat_data(packet_first[p])[19:4]);
            if (latency_value != L_SEL)
              report_error($sformatf("search latency %0d cycles, specification gives %0d", latency_value, L_SEL));
          end
          wait_cycles(packet_opens(p) ? 64 : 2 * L_SEL);
        end else if (packet_is_vector(p)) begin
          wait_cycles(2 * VECTOR_CYCLES);
        end else begin
          wait_cycles(64);
        end
      end
      finish_segment();
    end
    if (measured == 0)
      report_error("no single-vector user was timed");
  endtask

  // Reset points for the segments ahead of the last one. Length is what is
  // left of the one-cycle reset when the point returns.
  task automatic reset_point(int point, output int length);
    int    target;
    int    vectors;
    int    closing;
    int    first_vector_end;
    longint start;

    length = 1;
    case (point)
      0: begin
        // Inside a packet, past its header
        target = -1;
        for (int p = 0; p < packet_total && target < 0; p++)
          if (packet_length(p) > 1 && packet_first[p] >= beat_total / 2)
            target = packet_first[p] + (packet_length(p) - 1) / 2;
        for (int p = 0; p < packet_total && target < 0; p++)
          if (packet_length(p) > 1)
            target = packet_first[p] + (packet_length(p) - 1) / 2;
        if (target < 0)
          target = beat_total / 2;
        wait_beats(target + 1, "mid-packet reset");
        $display("reset: mid-packet after beat %0d of %0d", target, beat_total);
      end
      1: begin
        // Halfway through the first vector's accumulation
        first_vector_end = -1;
        for (int p = 0; p < packet_total && first_vector_end < 0; p++)
          if (packet_is_vector(p))
            first_vector_end = packet_final[p];
        wait_beats(first_vector_end + 1, "first vector");
        wait_cycles(VECTOR_CYCLES / 2);
        $display("reset: mid-accumulation");
      end
      2: begin
        // Inside the first user's search, timed from its first vector
        closing = -1;
        vectors = 0;
        first_vector_end = -1;
        for (int p = 0; p < packet_total && closing < 0; p++)
          if (packet_is_vector(p)) begin
            vectors++;
            if (first_vector_end < 0)
              first_vector_end = packet_final[p];
            if (packet_closes(p))
              closing = p;
          end
        if (closing < 0) begin
          wait_beats(beat_total, "all beats");
        end else begin
          beat_limit = packet_final[closing] + 1;
          wait_beats(first_vector_end + 1, "first vector");
          start = beat_cycle;
          wait_beats(beat_limit, "closing vector");
          while (cycle < start + (vectors - 1) * VECTOR_CYCLES + L_SEL - 70)
            step();
          if (selection_taken > 0)
            $display("reset: mid-search point came after the selection");
          beat_limit = beat_total;
        end
        $display("reset: mid-search");
      end
      3: begin
        // With a word waiting at the results port, after letting one go
        sink_mode = SINK_HOLD;
        start = cycle;
        while (valid_run < 30 && cycle - start < IDLE_LIMIT)
          step();
        if (valid_run < 30) begin
          $display("reset: no word waiting after %0d cycles", IDLE_LIMIT);
        end else begin
          sink_pulse = 1;
          wait_cycles(12);
          $display("reset: with a selection or response waiting");
        end
      end
      4: begin
        // At an edge that moves a beat and a word. The block takes beats on
        // alternate cycles and a word leaves in between, so stalls are needed
        // to line them up.
        sink_mode = SINK_RANDOM;
        stall_percent = 50;
        reset_on_transfer = 1;
        start = cycle;
        while (reset_on_transfer && cycle - start < IDLE_LIMIT)
          step();
        if (reset_on_transfer) begin
          reset_on_transfer = 0;
          report_error("reset: no edge moved both a beat and a word");
        end else begin
          length = 0;
          $display("reset: at an edge that moves a beat and a word");
        end
      end
      default: begin
        // At a random cycle
        sink_mode = SINK_RANDOM;
        stall_percent = 50;
        wait_cycles(pick(20, 3 * VECTOR_CYCLES));
        $display("reset: random point");
      end
    endcase
    sink_mode = SINK_READY;
  endtask

  // Each reset point replays one of the leading segments, which all start
  // from a reset block, so six points fit in few segments. Every reset is
  // the one-cycle minimum, the first one from the start state.
  task automatic run_reset();
    int leading;
    int length;
    leading = segment_total > 1 ? segment_total - 1 : 1;
    reset_and_load(0, 0);
    for (int point = 0; point < RESET_POINTS; point++) begin
      reset_point(point, length);
      reset_and_load(length, point == RESET_POINTS - 1 ? segment_total - 1 : (point + 1) % leading);
    end
    finish_segment();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int seed;

    for (int i = 0; i <= MAX_BEATS; i++)
      beat_mem[i] = '0;
    for (int i = 0; i <= MAX_WORDS; i++)
      expect_mem[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      report_error("no +test= given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    while (segment_total < 64 && file_exists(segment_path(segment_total, "beats")))
      segment_total++;
    if (segment_total == 0)
      report_error($sformatf("no segments in tests/cases/%s", test_name));

    case (test_name)
      "backpressure": begin
        gap_percent   = 35;
        sink_mode     = SINK_RANDOM;
        stall_percent = 45;
      end
      "egress":
        sink_mode = SINK_LONG;
      "random": begin
        gap_vary  = 1;
        sink_mode = SINK_VARY;
      end
      default: ;
    endcase

    if (error_count == 0)
      case (test_name)
        "latency": run_latency();
        "reset":   run_reset();
        default:   run_streaming();
      endcase

    if (test_name == "workload" && segment_total > 0) begin
      if (span_vectors == 0) begin
        report_error("throughput needs at least two selections");
      end else begin
        $display("FIGURE vector_cycles %0.2f", span_cycles / span_vectors);
        if (span_cycles / span_vectors > VECTOR_CYCLES)
          report_error($sformatf("%0.2f cycles per vector, limit %0d", span_cycles / span_vectors, VECTOR_CYCLES));
      end
    end

    $display("%0d cycles, %0d errors", cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
