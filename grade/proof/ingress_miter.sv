// ============================================================================
// ingress_miter.sv : release 1.1 against grade ingress, cycle by cycle
// ============================================================================

module ingress_miter
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          srs_valid,
  input  logic [127:0]  srs_data,
  input  logic          srs_last,
  input  logic          slot_free,
  input  logic          read_grant
);

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  logic          release_srs_ready;
  logic          release_beat_write;
  logic [2:0]    release_beat_index;
  logic [127:0]  release_beat_data;
  logic          release_vector_commit;
  side_entry_t   release_commit_entry;
  logic          release_read_claim;
  logic          release_rsp_push;
  logic [63:0]   release_rsp_word;

  logic          grade_srs_ready;
  logic          grade_beat_write;
  logic [2:0]    grade_beat_index;
  logic [127:0]  grade_beat_data;
  logic          grade_vector_commit;
  side_entry_t   grade_commit_entry;
  logic          grade_read_claim;
  logic          grade_rsp_push;
  logic [63:0]   grade_rsp_word;

  bps_ingress release_copy (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .srs_valid     (srs_valid),
    .srs_ready     (release_srs_ready),
    .srs_data      (srs_data),
    .srs_last      (srs_last),
    .beat_write    (release_beat_write),
    .beat_index    (release_beat_index),
    .beat_data     (release_beat_data),
    .vector_commit (release_vector_commit),
    .commit_entry  (release_commit_entry),
    .slot_free     (slot_free),
    .read_claim    (release_read_claim),
    .read_grant    (read_grant),
    .rsp_push      (release_rsp_push),
    .rsp_word      (release_rsp_word)
  );

  bps_ingress grade_copy (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .srs_valid     (srs_valid),
    .srs_ready     (grade_srs_ready),
    .srs_data      (srs_data),
    .srs_last      (srs_last),
    .beat_write    (grade_beat_write),
    .beat_index    (grade_beat_index),
    .beat_data     (grade_beat_data),
    .vector_commit (grade_vector_commit),
    .commit_entry  (grade_commit_entry),
    .slot_free     (slot_free),
    .read_claim    (grade_read_claim),
    .read_grant    (read_grant),
    .rsp_push      (grade_rsp_push),
    .rsp_word      (grade_rsp_word)
  );

  // ==========================================================================
  // Register correspondence
  // ==========================================================================

  // Every register that both copies hold powers up with one value in both.
  // Staying alike is asserted, which gives induction its strengthening. The
  // grade's counter flags power up free, and its own assertion
  // counter_flags_match, read with the sources, ties them to the counters.
  logic [24:0] shared_match;

  assign shared_match[0]  = (release_copy.ready_q == grade_copy.ready_q);
  assign shared_match[1]  = (release_copy.beat_valid_q == grade_copy.beat_valid_q);
  assign shared_match[2]  = (release_copy.beat_last_q == grade_copy.beat_last_q);
  assign shared_match[3]  = (release_copy.beat_q == grade_copy.beat_q);
  assign shared_match[4]  = (release_copy.state_q == grade_copy.state_q);
  assign shared_match[5]  = (release_copy.data_index_q == grade_copy.data_index_q);
  assign shared_match[6]  = (release_copy.vector_good_q == grade_copy.vector_good_q);
  assign shared_match[7]  = (release_copy.vector_tag_q == grade_copy.vector_tag_q);
  assign shared_match[8]  = (release_copy.vector_first_q == grade_copy.vector_first_q);
  assign shared_match[9]  = (release_copy.vector_last_q == grade_copy.vector_last_q);
  assign shared_match[10] = (release_copy.user_open_q == grade_copy.user_open_q);
  assign shared_match[11] = (release_copy.user_tag_q == grade_copy.user_tag_q);
  assign shared_match[12] = (release_copy.shift_q == grade_copy.shift_q);
  assign shared_match[13] = (release_copy.noise_q == grade_copy.noise_q);
  assign shared_match[14] = (release_copy.vector_count_q == grade_copy.vector_count_q);
  assign shared_match[15] = (release_copy.user_count_q == grade_copy.user_count_q);
  assign shared_match[16] = (release_copy.error_count_q == grade_copy.error_count_q);
  assign shared_match[17] = (release_copy.beat_write_q == grade_copy.beat_write_q);
  assign shared_match[18] = (release_copy.beat_index_q == grade_copy.beat_index_q);
  assign shared_match[19] = (release_copy.beat_data_q == grade_copy.beat_data_q);
  assign shared_match[20] = (release_copy.commit_q == grade_copy.commit_q);
  assign shared_match[21] = (release_copy.commit_entry_q == grade_copy.commit_entry_q);
  assign shared_match[22] = (release_copy.read_claim_q == grade_copy.read_claim_q);
  assign shared_match[23] = (release_copy.read_tag_q == grade_copy.read_tag_q);
  assign shared_match[24] = (release_copy.read_address_q == grade_copy.read_address_q);

  // ==========================================================================
  // Start: reset in the first cycle
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (&shared_match);
    end
  end

  // ==========================================================================
  // Outputs and registers, every cycle
  // ==========================================================================

  always_comb begin
    assert (release_srs_ready == grade_srs_ready);
    assert (release_beat_write == grade_beat_write);
    assert (release_beat_index == grade_beat_index);
    assert (release_beat_data == grade_beat_data);
    assert (release_vector_commit == grade_vector_commit);
    assert (release_commit_entry == grade_commit_entry);
    assert (release_read_claim == grade_read_claim);
    assert (release_rsp_push == grade_rsp_push);
    assert (release_rsp_word == grade_rsp_word);
    assert (&shared_match);
  end

endmodule

// Each copy takes its module from its own source tree
config ingress_proof;
  design work.ingress_miter;
  instance ingress_miter.release_copy liblist release_rtl cells;
  instance ingress_miter.grade_copy liblist grade_rtl cells;
endconfig
