// ============================================================================
// accumulator_miter.sv : release 1.1 against grade accumulator, cycle by cycle
// ============================================================================

module accumulator_miter
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          vec_available,
  input  side_entry_t   vec_entry,
  input  logic          read_grant,
  input  logic [63:0]   read_data,
  input  logic          read_data_valid,
  input  logic [255:0]  acc_rdata,
  input  logic          ctx_release_valid,
  input  logic          ctx_release_ctx,

  // Next values of the grade copy's product registers, which the proof
  // script connects once it has cut those registers out
  input  logic [31:0]   grade_next_s1_operand_i,
  input  logic [31:0]   grade_next_s1_operand_j,
  input  logic [3:0]    grade_next_s1_shift,
  input  logic [33:0]   grade_next_s2_real_sum,
  input  logic [30:0]   grade_next_s2_real_carry,
  input  logic [33:0]   grade_next_s2_imag_sum,
  input  logic [31:0]   grade_next_s2_imag_carry,
  input  logic [3:0]    grade_next_s2_shift,
  input  logic [33:0]   grade_next_s3_real,
  input  logic [33:0]   grade_next_s3_imag,
  input  logic [3:0]    grade_next_s3_shift,
  input  logic [32:0]   grade_next_s4_real,
  input  logic [32:0]   grade_next_s4_imag,

  // Checks, made assumptions and assertions by the proof script
  output logic          first_cycle,
  output logic          start_state,
  output logic          outputs_equal,
  output logic          registers_equal,
  output logic          lane_selects_match,
  output logic          selects_follow_entry
);

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  logic                 release_read_request;
  logic [3:0]           release_read_word;
  logic                 release_vec_pop;
  logic                 release_acc_ctx;
  logic                 release_acc_en;
  logic                 release_acc_we;
  logic [6:0]           release_acc_addr;
  logic [255:0]         release_acc_wdata;
  logic                 release_ctx_done_valid;
  logic                 release_ctx_done_ctx;
  logic [15:0]          release_ctx_done_tag;
  logic [15:0]          release_ctx_done_noise;
  logic                 release_ctx_done_saturated;

  logic                 grade_read_request;
  logic [3:0]           grade_read_word;
  logic                 grade_vec_pop;
  logic                 grade_acc_ctx;
  logic                 grade_acc_en;
  logic                 grade_acc_we;
  logic [6:0]           grade_acc_addr;
  logic [255:0]         grade_acc_wdata;
  logic                 grade_ctx_done_valid;
  logic                 grade_ctx_done_ctx;
  logic [15:0]          grade_ctx_done_tag;
  logic [15:0]          grade_ctx_done_noise;
  logic                 grade_ctx_done_saturated;

  bps_accumulator release_copy (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .vec_available      (vec_available),
    .vec_entry          (vec_entry),
    .read_request       (release_read_request),
    .read_word          (release_read_word),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .vec_pop            (release_vec_pop),
    .acc_ctx            (release_acc_ctx),
    .acc_en             (release_acc_en),
    .acc_we             (release_acc_we),
    .acc_addr           (release_acc_addr),
    .acc_wdata          (release_acc_wdata),
    .acc_rdata          (acc_rdata),
    .ctx_done_valid     (release_ctx_done_valid),
    .ctx_done_ctx       (release_ctx_done_ctx),
    .ctx_done_tag       (release_ctx_done_tag),
    .ctx_done_noise     (release_ctx_done_noise),
    .ctx_done_saturated (release_ctx_done_saturated),
    .ctx_release_valid  (ctx_release_valid),
    .ctx_release_ctx    (ctx_release_ctx)
  );

  bps_accumulator grade_copy (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .vec_available      (vec_available),
    .vec_entry          (vec_entry),
    .read_request       (grade_read_request),
    .read_word          (grade_read_word),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .vec_pop            (grade_vec_pop),
    .acc_ctx            (grade_acc_ctx),
    .acc_en             (grade_acc_en),
    .acc_we             (grade_acc_we),
    .acc_addr           (grade_acc_addr),
    .acc_wdata          (grade_acc_wdata),
    .acc_rdata          (acc_rdata),
    .ctx_done_valid     (grade_ctx_done_valid),
    .ctx_done_ctx       (grade_ctx_done_ctx),
    .ctx_done_tag       (grade_ctx_done_tag),
    .ctx_done_noise     (grade_ctx_done_noise),
    .ctx_done_saturated (grade_ctx_done_saturated),
    .ctx_release_valid  (ctx_release_valid),
    .ctx_release_ctx    (ctx_release_ctx)
  );

  // ==========================================================================
  // Written since power-up
  // ==========================================================================

  // The grade's select registers power up free, so a word or flag write
  // before their first load can differ between the copies. This happens only
  // with junk, in the reset cycle or under scan_en before the pipeline first
  // moves. A lane or flag is clean while the copies are known to agree on
  // it: from power-up, which is alike in both, until such a write, and again
  // once the release copy writes it after the selects have loaded.
  logic       datapath_enable;
  logic       word_enable;
  logic       selects_loaded = 1'b0;
  logic [7:0] lane_clean     = 8'hff;
  logic [1:0] flag_clean     = 2'b11;

  assign datapath_enable = grade_copy.datapath_gate.enable | scan_en;
  assign word_enable     = release_copy.word_gate.enable | scan_en;

  always_ff @(posedge clk) begin
    if (datapath_enable) begin
      selects_loaded <= 1'b1;
    end
    if (word_enable && !selects_loaded) begin
      lane_clean <= 8'd0;
      flag_clean[release_copy.s4_meta_q.ctx] <= 1'b0;
    end
    if (word_enable && selects_loaded) begin
      lane_clean[release_copy.real_lane] <= 1'b1;
      if (!release_copy.s4_meta_q.power) begin
        lane_clean[release_copy.imag_lane] <= 1'b1;
      end
      if (release_copy.user_first_entry || release_copy.entry_saturated) begin
        flag_clean[release_copy.s4_meta_q.ctx] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register correspondence
  // ==========================================================================

  // Every register that both copies hold powers up with one value in both.
  // Staying alike is asserted, which gives induction its strengthening; the
  // word register and the saturation flags only where clean.
  logic [41:0] shared_match;
  logic [7:0]  lane_match;
  logic [1:0]  flag_match;

  assign shared_match[0]  = (release_copy.fill_active_q == grade_copy.fill_active_q);
  assign shared_match[1]  = (release_copy.fill_bank_q == grade_copy.fill_bank_q);
  assign shared_match[2]  = (release_copy.issue_count_q == grade_copy.issue_count_q);
  assign shared_match[3]  = (release_copy.receive_count_q == grade_copy.receive_count_q);
  assign shared_match[4]  = (release_copy.bank_ready_q == grade_copy.bank_ready_q);
  assign shared_match[5]  = (release_copy.bank_entry_q == grade_copy.bank_entry_q);
  assign shared_match[6]  = (release_copy.run_bank_q == grade_copy.run_bank_q);
  assign shared_match[7]  = (release_copy.s0_valid_q == grade_copy.s0_valid_q);
  assign shared_match[8]  = (release_copy.s0_bank_q == grade_copy.s0_bank_q);
  assign shared_match[9]  = (release_copy.bank0_q == grade_copy.bank0_q);
  assign shared_match[10] = (release_copy.bank1_q == grade_copy.bank1_q);
  assign shared_match[11] = (release_copy.ctx_free_q == grade_copy.ctx_free_q);
  assign shared_match[12] = (release_copy.ctx_tag_q == grade_copy.ctx_tag_q);
  assign shared_match[13] = (release_copy.ctx_noise_q == grade_copy.ctx_noise_q);
  assign shared_match[14] = (release_copy.user_ctx_q == grade_copy.user_ctx_q);
  assign shared_match[15] = (release_copy.user_shift_q == grade_copy.user_shift_q);
  assign shared_match[16] = (release_copy.s0_i_q == grade_copy.s0_i_q);
  assign shared_match[17] = (release_copy.s0_j_q == grade_copy.s0_j_q);
  assign shared_match[18] = (release_copy.s0_power_q == grade_copy.s0_power_q);
  assign shared_match[19] = (release_copy.s0_word_q == grade_copy.s0_word_q);
  assign shared_match[20] = (release_copy.s0_slot_q == grade_copy.s0_slot_q);
  assign shared_match[21] = (release_copy.s0_first_q == grade_copy.s0_first_q);
  assign shared_match[22] = (release_copy.s0_last_vector_q == grade_copy.s0_last_vector_q);
  assign shared_match[23] = (release_copy.s0_ctx_q == grade_copy.s0_ctx_q);
  assign shared_match[24] = (release_copy.s0_shift_q == grade_copy.s0_shift_q);
  assign shared_match[25] = (release_copy.s1_valid_q == grade_copy.s1_valid_q);
  assign shared_match[26] = (release_copy.s2_valid_q == grade_copy.s2_valid_q);
  assign shared_match[27] = (release_copy.s3_valid_q == grade_copy.s3_valid_q);
  assign shared_match[28] = (release_copy.s4_valid_q == grade_copy.s4_valid_q);
  assign shared_match[29] = (release_copy.acc_en_q == grade_copy.acc_en_q);
  assign shared_match[30] = (release_copy.s1_meta_q == grade_copy.s1_meta_q);
  assign shared_match[31] = (release_copy.s2_meta_q == grade_copy.s2_meta_q);
  assign shared_match[32] = (release_copy.s3_meta_q == grade_copy.s3_meta_q);
  assign shared_match[33] = (release_copy.s4_meta_q == grade_copy.s4_meta_q);
  assign shared_match[34] = (release_copy.acc_we_q == grade_copy.acc_we_q);
  assign shared_match[35] = (release_copy.acc_addr_q == grade_copy.acc_addr_q);
  assign shared_match[36] = (release_copy.acc_ctx_q == grade_copy.acc_ctx_q);
  assign shared_match[37] = (release_copy.close_write_q == grade_copy.close_write_q);
  assign shared_match[38] = (release_copy.done_valid_q == grade_copy.done_valid_q);
  assign shared_match[39] = (release_copy.done_ctx_q == grade_copy.done_ctx_q);
  assign shared_match[40] = (release_copy.done_tag_q == grade_copy.done_tag_q);
  assign shared_match[41] = (release_copy.done_noise_q == grade_copy.done_noise_q);

  // Product pipeline. The proof script cuts the grade copy's own product
  // registers out, so that its logic reads the release copy's registers and
  // shares their multipliers and adders, and it drives each next value below.
  // The registers here hold the grade's values.
  logic [31:0] grade_s1_operand_i_q;
  logic [31:0] grade_s1_operand_j_q;
  logic [3:0]  grade_s1_shift_q;
  logic [33:0] grade_s2_real_sum_q;
  logic [30:0] grade_s2_real_carry_q;
  logic [33:0] grade_s2_imag_sum_q;
  logic [31:0] grade_s2_imag_carry_q;
  logic [3:0]  grade_s2_shift_q;
  logic [33:0] grade_s3_real_q;
  logic [33:0] grade_s3_imag_q;
  logic [3:0]  grade_s3_shift_q;
  logic [32:0] grade_s4_real_q;
  logic [32:0] grade_s4_imag_q;
  logic [12:0] product_match;

  always_ff @(posedge clk) begin
    grade_s1_operand_i_q  <= grade_next_s1_operand_i;
    grade_s1_operand_j_q  <= grade_next_s1_operand_j;
    grade_s1_shift_q      <= grade_next_s1_shift;
    grade_s2_real_sum_q   <= grade_next_s2_real_sum;
    grade_s2_real_carry_q <= grade_next_s2_real_carry;
    grade_s2_imag_sum_q   <= grade_next_s2_imag_sum;
    grade_s2_imag_carry_q <= grade_next_s2_imag_carry;
    grade_s2_shift_q      <= grade_next_s2_shift;
    grade_s3_real_q       <= grade_next_s3_real;
    grade_s3_imag_q       <= grade_next_s3_imag;
    grade_s3_shift_q      <= grade_next_s3_shift;
    grade_s4_real_q       <= grade_next_s4_real;
    grade_s4_imag_q       <= grade_next_s4_imag;
  end

  assign product_match[0]  = (release_copy.s1_operand_i_q == grade_s1_operand_i_q);
  assign product_match[1]  = (release_copy.s1_operand_j_q == grade_s1_operand_j_q);
  assign product_match[2]  = (release_copy.s1_shift_q == grade_s1_shift_q);
  assign product_match[3]  = (release_copy.s2_real_sum_q == grade_s2_real_sum_q);
  assign product_match[4]  = (release_copy.s2_real_carry_q == grade_s2_real_carry_q);
  assign product_match[5]  = (release_copy.s2_imag_sum_q == grade_s2_imag_sum_q);
  assign product_match[6]  = (release_copy.s2_imag_carry_q == grade_s2_imag_carry_q);
  assign product_match[7]  = (release_copy.s2_shift_q == grade_s2_shift_q);
  assign product_match[8]  = (release_copy.s3_real_q == grade_s3_real_q);
  assign product_match[9]  = (release_copy.s3_imag_q == grade_s3_imag_q);
  assign product_match[10] = (release_copy.s3_shift_q == grade_s3_shift_q);
  assign product_match[11] = (release_copy.s4_real_q == grade_s4_real_q);
  assign product_match[12] = (release_copy.s4_imag_q == grade_s4_imag_q);

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    assign lane_match[lane] = (release_copy.word_q[32*lane +: 32] == grade_copy.word_q[32*lane +: 32]);
  end

  assign flag_match = ~(release_copy.saturated_q ^ grade_copy.saturated_q);

  assign registers_equal = (&shared_match) & (&product_match)
                         & (&(lane_match | ~lane_clean)) & (&(flag_match | ~flag_clean));

  // ==========================================================================
  // Start: reset in the first cycle
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first_cycle = ~started;
  assign start_state = reset & (&shared_match) & (&product_match) & (&lane_match) & (&flag_match);

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Every output in every cycle, but the word and the flag where clean
  logic [10:0] output_match;
  logic        flag_output_match;
  logic [7:0]  port_lane_match;

  assign output_match[0]  = (release_read_request == grade_read_request);
  assign output_match[1]  = (release_read_word == grade_read_word);
  assign output_match[2]  = (release_vec_pop == grade_vec_pop);
  assign output_match[3]  = (release_acc_ctx == grade_acc_ctx);
  assign output_match[4]  = (release_acc_en == grade_acc_en);
  assign output_match[5]  = (release_acc_we == grade_acc_we);
  assign output_match[6]  = (release_acc_addr == grade_acc_addr);
  assign output_match[7]  = (release_ctx_done_valid == grade_ctx_done_valid);
  assign output_match[8]  = (release_ctx_done_ctx == grade_ctx_done_ctx);
  assign output_match[9]  = (release_ctx_done_tag == grade_ctx_done_tag);
  assign output_match[10] = (release_ctx_done_noise == grade_ctx_done_noise);

  for (genvar lane = 0; lane < 8; lane++) begin : port_lanes
    assign port_lane_match[lane] = (release_acc_wdata[32*lane +: 32] == grade_acc_wdata[32*lane +: 32]);
  end

  assign flag_output_match = (release_ctx_done_saturated == grade_ctx_done_saturated)
                           | ~flag_clean[release_copy.done_ctx_q];

  assign outputs_equal = (&output_match) & flag_output_match
                       & (&(~lane_clean | port_lane_match));

  // ==========================================================================
  // Grade's lane selects
  // ==========================================================================

  // The grade's assertion lane_selects_match, restated here because the
  // proof reads the sources without their assertions. Its strengthening holds
  // in every cycle once the selects have loaded.
  logic       s4_valid;
  logic       s4_first;
  logic       s4_power;
  logic [2:0] s4_slot;
  logic [2:0] s4_real_lane;
  logic       selects_decoded;

  assign s4_valid     = grade_copy.s4_valid_q;
  assign s4_first     = grade_copy.s4_meta_q.first;
  assign s4_power     = grade_copy.s4_meta_q.power;
  assign s4_slot      = grade_copy.s4_meta_q.slot;
  assign s4_real_lane = s4_power ? s4_slot : {s4_slot[1:0], 1'b0};

  assign selects_decoded = (grade_copy.s4_real_hit_q == 8'(1) << s4_real_lane)
                         && (grade_copy.s4_imag_hit_q == (s4_power ? 4'd0 : 4'(1) << s4_slot[1:0]))
                         && (grade_copy.s4_real_pick_q == (s4_first ? 8'd0 : grade_copy.s4_real_hit_q))
                         && (grade_copy.s4_imag_pick_q == (s4_first ? 4'd0 : 4'(1) << s4_slot[1:0]));

  assign lane_selects_match   = reset | ~s4_valid | selects_decoded;
  assign selects_follow_entry = (~selects_loaded | selects_decoded) & (reset | ~s4_valid | selects_loaded);

endmodule

// Each copy takes its module from its own source tree
config accumulator_proof;
  design work.accumulator_miter;
  instance accumulator_miter.release_copy liblist release_rtl cells;
  instance accumulator_miter.grade_copy liblist grade_rtl cells;
endconfig
