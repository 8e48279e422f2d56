// ============================================================================
// bps.sv : Ozona-BPS beam-pair selector top
// ============================================================================

module bps
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Input stream
  input  logic          srs_valid,
  output logic          srs_ready,
  input  logic [127:0]  srs_data,
  input  logic          srs_last,

  // Results
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [63:0]   rsp_data,

  // Scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Scan chains are stitched in the flow, which also connects scan_in
  assign scan_out = 8'd0;

  // ==========================================================================
  // Front end and input buffer
  // ==========================================================================

  logic          beat_write;
  logic [2:0]    beat_index;
  logic [127:0]  beat_data;
  logic          vector_commit;
  side_entry_t   commit_entry;
  logic          slot_free;
  logic          read_claim;
  logic          read_grant;
  logic          rsp_push;
  logic [63:0]   rsp_word;

  bps_ingress ingress (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .srs_valid     (srs_valid),
    .srs_ready     (srs_ready),
    .srs_data      (srs_data),
    .srs_last      (srs_last),
    .beat_write    (beat_write),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .vector_commit (vector_commit),
    .commit_entry  (commit_entry),
    .slot_free     (slot_free),
    .read_claim    (read_claim),
    .read_grant    (read_grant),
    .rsp_push      (rsp_push),
    .rsp_word      (rsp_word)
  );

  logic          vec_available;
  side_entry_t   vec_entry;
  logic          buffer_read_request;
  logic [3:0]    buffer_read_word;
  logic          buffer_read_grant;
  logic [63:0]   buffer_read_data;
  logic          buffer_read_valid;
  logic          vec_pop;

  bps_input_buffer input_buffer (
    .clk             (clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .beat_write      (beat_write),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .vector_commit   (vector_commit),
    .commit_entry    (commit_entry),
    .slot_free       (slot_free),
    .vec_available   (vec_available),
    .vec_entry       (vec_entry),
    .read_request    (buffer_read_request),
    .read_word       (buffer_read_word),
    .read_grant      (buffer_read_grant),
    .read_data       (buffer_read_data),
    .read_data_valid (buffer_read_valid),
    .vec_pop         (vec_pop)
  );

  // ==========================================================================
  // Accumulator and context store
  // ==========================================================================

  logic          acc_ctx;
  logic          acc_en;
  logic          acc_we;
  logic [6:0]    acc_addr;
  logic [255:0]  acc_wdata;
  logic [255:0]  acc_rdata;
  logic          ctx_done_valid;
  logic          ctx_done_ctx;
  logic [15:0]   ctx_done_tag;
  logic [15:0]   ctx_done_noise;
  logic          ctx_release_valid;
  logic          ctx_release_ctx;

  bps_accumulator accumulator (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .vec_available     (vec_available),
    .vec_entry         (vec_entry),
    .read_request      (buffer_read_request),
    .read_word         (buffer_read_word),
    .read_grant        (buffer_read_grant),
    .read_data         (buffer_read_data),
    .read_data_valid   (buffer_read_valid),
    .vec_pop           (vec_pop),
    .acc_ctx           (acc_ctx),
    .acc_en            (acc_en),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .ctx_done_valid    (ctx_done_valid),
    .ctx_done_ctx      (ctx_done_ctx),
    .ctx_done_tag      (ctx_done_tag),
    .ctx_done_noise    (ctx_done_noise),
    .ctx_release_valid (ctx_release_valid),
    .ctx_release_ctx   (ctx_release_ctx)
  );

  logic          srch_ctx;
  logic [1:0]    srch_en;
  logic [5:0]    srch_addr0;
  logic [5:0]    srch_addr1;
  logic [255:0]  srch_rdata0;
  logic [255:0]  srch_rdata1;

  bps_context_store context_store (
    .clk         (clk),
    .reset       (reset_q),
    .scan_en     (scan_en),
    .acc_ctx     (acc_ctx),
    .acc_en      (acc_en),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .srch_ctx    (srch_ctx),
    .srch_en     (srch_en),
    .srch_addr0  (srch_addr0),
    .srch_addr1  (srch_addr1),
    .srch_rdata0 (srch_rdata0),
    .srch_rdata1 (srch_rdata1)
  );

  // ==========================================================================
  // Search and egress
  // ==========================================================================

  logic          credit_available;
  logic          search_claim;
  logic          sel_push;
  logic [63:0]   sel_word0;
  logic [63:0]   sel_word1;

  bps_search search (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .ctx_done_valid    (ctx_done_valid),
    .ctx_done_ctx      (ctx_done_ctx),
    .ctx_done_tag      (ctx_done_tag),
    .ctx_done_noise    (ctx_done_noise),
    .ctx_release_valid (ctx_release_valid),
    .ctx_release_ctx   (ctx_release_ctx),
    .srch_ctx          (srch_ctx),
    .srch_en           (srch_en),
    .srch_addr0        (srch_addr0),
    .srch_addr1        (srch_addr1),
    .srch_rdata0       (srch_rdata0),
    .srch_rdata1       (srch_rdata1),
    .credit_available  (credit_available),
    .search_claim      (search_claim),
    .sel_push          (sel_push),
    .sel_word0         (sel_word0),
    .sel_word1         (sel_word1)
  );

  bps_egress egress (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .search_claim     (search_claim),
    .credit_available (credit_available),
    .read_claim       (read_claim),
    .read_grant       (read_grant),
    .rsp_push         (rsp_push),
    .rsp_word         (rsp_word),
    .sel_push         (sel_push),
    .sel_word0        (sel_word0),
    .sel_word1        (sel_word1),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data)
  );

endmodule
