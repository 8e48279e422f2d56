// ============================================================================
// bps_egress.sv : output queue and result credits
// ============================================================================

module bps_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        search_claim,
  output logic        credit_available,
  input  logic        read_claim,
  output logic        read_grant,
  input  logic        rsp_push,
  input  logic [63:0] rsp_word,
  input  logic        sel_push,
  input  logic [63:0] sel_word0,
  input  logic [63:0] sel_word1,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic       credit_return;

  assign credit_available = credits != 3'd0;
  assign read_grant       = read_claim && (credits > (search_claim ? 3'd1 : 3'd0));
  assign credits_kept     = credits - 3'(search_claim) - 3'(read_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(DEPTH);
    end else begin
      credits <= credit_return ? credits_kept + 3'd1 : credits_kept;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // An entry holds a whole selection (two words) or one read response. When
  // both arrive in one cycle the selection is written first.
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_pushed;
  logic       second_word;
  logic [1:0] response_slot;

  assign response_slot = write_pointer + 2'(sel_push);

  logic [DEPTH-1:0] write_selection;
  logic [DEPTH-1:0] write_response;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_selection[slot] = sel_push && (write_pointer == 2'(slot));
      write_response[slot]  = rsp_push && (response_slot == 2'(slot));
    end
  end

  logic [DEPTH-1:0][63:0] entry_word0;
  logic [DEPTH-1:0][63:0] entry_word1;
  logic [DEPTH-1:0]       entry_pair;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    bps_clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_selection[slot] || write_response[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] word0;
    logic [63:0] word1;
    logic        pair;

    always_ff @(posedge entry_clk) begin
      {word0[63:3], word0[1:0]} <= write_selection[slot] ? {sel_word0[63:3], sel_word0[1:0]}
                                                         : {rsp_word[63:3], rsp_word[1:0]};
      word1[54:4] <= sel_word1[54:4];
      pair        <= write_selection[slot];
    end

    // Bit 2 of every type is zero, and a second selection word is a
    // sign-extended metric above its tag and type 9, so those bits are
    // rebuilt rather than stored.
    assign word0[2]          = 1'b0;
    assign word1[63:55]      = {9{word1[54]}};
    assign word1[3:0]        = 4'd9;
    assign entry_word0[slot] = word0;
    assign entry_word1[slot] = word1;
    assign entry_pair[slot]  = pair;
  end

  // Only the stored bits of an entry may vary.
  selection_type_bit : assert property (
    @(posedge clk) disable iff (reset)
    sel_push |-> !sel_word0[2]
  );

  response_type_bit : assert property (
    @(posedge clk) disable iff (reset)
    rsp_push |-> !rsp_word[2]
  );

  word1_format : assert property (
    @(posedge clk) disable iff (reset)
    sel_push |-> (sel_word1[3:0] == 4'd9) && (sel_word1[63:55] == {9{sel_word1[54]}})
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic        out_valid;
  logic        out_last;
  logic        out_load;
  logic        head_last;
  logic [63:0] head_word;

  assign head_last = !entry_pair[read_pointer] || second_word;
  assign head_word = second_word ? entry_word1[read_pointer] : entry_word0[read_pointer];
  assign out_load  = (count != 3'd0) && (!out_valid || rsp_ready);

  assign credit_return = out_valid && rsp_ready && out_last;

  // rsp_ready arrives late from the east edge, so it only selects between
  // counts formed ahead of it.
  assign count_pushed = count + 3'(sel_push) + 3'(rsp_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      second_word   <= 1'b0;
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(sel_push) + 2'(rsp_push);
      count         <= (out_load && head_last) ? count_pushed - 3'd1 : count_pushed;
      if (out_load) begin
        second_word  <= !head_last;
        read_pointer <= read_pointer + 2'(head_last);
        out_last     <= head_last;
      end
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (rsp_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic out_clk;

  bps_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {rsp_data[63:3], rsp_data[1:0]} <= {head_word[63:3], head_word[1:0]};
  end

  assign rsp_data[2] = 1'b0;

  assign rsp_valid = out_valid && !reset;

  // A push into a full queue would lose a selection or a response. The
  // credit count is meant to make it impossible, whatever the timing of
  // reads against search starts.
  queue_overflow : assert property (
    @(posedge clk) disable iff (reset)
    4'(count) + 4'(sel_push) + 4'(rsp_push) <= 4'(DEPTH)
  );

  // Credits never exceed the free entries.
  credit_bound : assert property (
    @(posedge clk) disable iff (reset)
    4'(credits) + 4'(count) <= 4'(DEPTH)
  );

endmodule
