// ============================================================================
// bps_accumulator.sv : covariance multiply and saturating accumulation
// ============================================================================

module bps_accumulator
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Input buffer
  input  logic          vec_available,
  input  side_entry_t   vec_entry,
  output logic          read_request,
  output logic [3:0]    read_word,
  input  logic          read_grant,
  input  logic [63:0]   read_data,
  input  logic          read_data_valid,
  output logic          vec_pop,

  // Context store
  output logic          acc_ctx,
  output logic          acc_en,
  output logic          acc_we,
  output logic [6:0]    acc_addr,
  output logic [255:0]  acc_wdata,
  input  logic [255:0]  acc_rdata,

  // Search
  output logic          ctx_done_valid,
  output logic          ctx_done_ctx,
  output logic [15:0]   ctx_done_tag,
  output logic [15:0]   ctx_done_noise,
  input  logic          ctx_release_valid,
  input  logic          ctx_release_ctx
);

  // Entry position and user data carried down the product pipeline
  typedef struct packed {
    logic       first;
    logic       close;
    logic       ctx;
    logic       power;
    logic [6:0] word;
    logic [2:0] slot;
    logic       word_end;
  } entry_meta_t;

  // ==========================================================================
  // Vector fetch
  // ==========================================================================

  logic        fill_active_q;
  logic        fill_bank_q;
  logic [4:0]  issue_count_q;
  logic [3:0]  receive_count_q;
  logic [1:0]  bank_ready_q;
  side_entry_t bank_entry_q [2];
  logic        run_bank_q;
  logic        fill_start;
  logic        fill_done;
  logic        s0_valid_q;
  logic        s0_bank_q;

  assign fill_start = ~fill_active_q & vec_available & ~bank_ready_q[fill_bank_q]
                    & ~(s0_valid_q & (s0_bank_q == fill_bank_q));
  assign fill_done  = read_data_valid & (receive_count_q == 4'd15);

  assign read_request = fill_active_q & ~issue_count_q[4];
  assign read_word    = issue_count_q[3:0];
  assign vec_pop      = read_grant & (issue_count_q == 5'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active_q   <= 1'b0;
      fill_bank_q     <= 1'b0;
      issue_count_q   <= 5'd0;
      receive_count_q <= 4'd0;
    end else begin
      if (fill_start) begin
        fill_active_q   <= 1'b1;
        issue_count_q   <= 5'd0;
        receive_count_q <= 4'd0;
      end else begin
        if (read_grant) begin
          issue_count_q <= issue_count_q + 5'd1;
        end
        if (read_data_valid) begin
          receive_count_q <= receive_count_q + 4'd1;
        end
        if (fill_done) begin
          fill_active_q <= 1'b0;
          fill_bank_q   <= ~fill_bank_q;
        end
      end
    end
  end

  // Side-queue entry travels with its bank
  always_ff @(posedge clk) begin
    if (vec_pop) begin
      bank_entry_q[fill_bank_q] <= vec_entry;
    end
  end

  // ==========================================================================
  // Vector register banks
  // ==========================================================================

  logic [31:0] bank0_q [32];
  logic [31:0] bank1_q [32];
  logic        bank0_clk;
  logic        bank1_clk;

  bps_clock_gate bank0_gate (
    .clk         (clk),
    .enable      (read_data_valid & ~fill_bank_q),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  bps_clock_gate bank1_gate (
    .clk         (clk),
    .enable      (read_data_valid & fill_bank_q),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_q[{receive_count_q, 1'b0}] <= read_data[31:0];
    bank0_q[{receive_count_q, 1'b1}] <= read_data[63:32];
  end

  always_ff @(posedge bank1_clk) begin
    bank1_q[{receive_count_q, 1'b0}] <= read_data[31:0];
    bank1_q[{receive_count_q, 1'b1}] <= read_data[63:32];
  end

  // ==========================================================================
  // Contexts
  // ==========================================================================

  logic [1:0]  ctx_free_q;
  logic [15:0] ctx_tag_q [2];
  logic [15:0] ctx_noise_q [2];
  logic        user_ctx_q;
  logic [3:0]  user_shift_q;
  logic        free_ctx;
  logic        start;
  side_entry_t start_entry;

  assign start_entry = bank_entry_q[run_bank_q];
  assign free_ctx    = ~ctx_free_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_free_q   <= 2'b11;
      user_ctx_q   <= 1'b0;
      user_shift_q <= 4'd0;
    end else begin
      if (ctx_release_valid) begin
        ctx_free_q[ctx_release_ctx] <= 1'b1;
      end
      if (start & start_entry.first) begin
        ctx_free_q[free_ctx] <= 1'b0;
        user_ctx_q           <= free_ctx;
        user_shift_q         <= start_entry.shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start & start_entry.first) begin
      ctx_tag_q[free_ctx]   <= start_entry.tag;
      ctx_noise_q[free_ctx] <= start_entry.noise;
    end
  end

  // ==========================================================================
  // Entry sequence
  // ==========================================================================

  // Pairs (i, j) in row-major order, then the powers (i, i), one a cycle
  logic [4:0]  s0_i_q;
  logic [4:0]  s0_j_q;
  logic        s0_power_q;
  logic [6:0]  s0_word_q;
  logic [2:0]  s0_slot_q;
  logic        s0_first_q;
  logic        s0_last_vector_q;
  logic        s0_ctx_q;
  logic [3:0]  s0_shift_q;
  logic        s0_final;
  logic        s0_word_end;
  logic        pipe_busy;
  logic        ctx_ok;
  entry_meta_t s0_meta;

  logic        s1_valid_q;
  logic        s2_valid_q;
  logic        s3_valid_q;
  logic        s4_valid_q;
  logic        acc_en_q;

  assign s0_final    = s0_power_q & (s0_i_q == 5'd31);
  assign s0_word_end = s0_power_q ? (s0_slot_q == 3'd7) : (s0_slot_q == 3'd3);
  assign pipe_busy   = s0_valid_q | s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | acc_en_q;
  assign ctx_ok      = ~start_entry.first | (|ctx_free_q);

  // A vector starts right behind the previous one or into an empty pipeline.
  // Any other gap could put a word read on the cycle of a write-back.
  assign start = bank_ready_q[run_bank_q] & ctx_ok & ((s0_valid_q & s0_final) | ~pipe_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid_q   <= 1'b0;
      run_bank_q   <= 1'b0;
      bank_ready_q <= 2'b00;
    end else begin
      if (fill_done) begin
        bank_ready_q[fill_bank_q] <= 1'b1;
      end
      if (s0_valid_q & ~s0_final) begin
        s0_valid_q <= 1'b1;
      end else if (start) begin
        s0_valid_q               <= 1'b1;
        run_bank_q               <= ~run_bank_q;
        bank_ready_q[run_bank_q] <= 1'b0;
      end else begin
        s0_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid_q & ~s0_final) begin
      if (s0_power_q) begin
        s0_i_q <= s0_i_q + 5'd1;
        s0_j_q <= s0_i_q + 5'd1;
      end else if (s0_j_q == 5'd31) begin
        if (s0_i_q == 5'd30) begin
          s0_i_q     <= 5'd0;
          s0_j_q     <= 5'd0;
          s0_power_q <= 1'b1;
        end else begin
          s0_i_q <= s0_i_q + 5'd1;
          s0_j_q <= s0_i_q + 5'd2;
        end
      end else begin
        s0_j_q <= s0_j_q + 5'd1;
      end
      if (s0_word_end) begin
        s0_word_q <= s0_word_q + 7'd1;
        s0_slot_q <= 3'd0;
      end else begin
        s0_slot_q <= s0_slot_q + 3'd1;
      end
    end else if (start) begin
      s0_i_q           <= 5'd0;
      s0_j_q           <= 5'd1;
      s0_power_q       <= 1'b0;
      s0_word_q        <= 7'd0;
      s0_slot_q        <= 3'd0;
      s0_bank_q        <= run_bank_q;
      s0_first_q       <= start_entry.first;
      s0_last_vector_q <= start_entry.last;
      s0_ctx_q         <= start_entry.first ? free_ctx : user_ctx_q;
      s0_shift_q       <= start_entry.first ? start_entry.shift : user_shift_q;
    end
  end

  assign s0_meta.first    = s0_first_q;
  assign s0_meta.close    = s0_last_vector_q & s0_final;
  assign s0_meta.ctx      = s0_ctx_q;
  assign s0_meta.power    = s0_power_q;
  assign s0_meta.word     = s0_word_q;
  assign s0_meta.slot     = s0_slot_q;
  assign s0_meta.word_end = s0_word_end;

  // ==========================================================================
  // Product pipeline
  // ==========================================================================

  entry_meta_t s1_meta_q;
  entry_meta_t s2_meta_q;
  entry_meta_t s3_meta_q;
  entry_meta_t s4_meta_q;
  logic [3:0]  s1_shift_q;
  logic [3:0]  s2_shift_q;
  logic [3:0]  s3_shift_q;
  logic        datapath_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  bps_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (s0_valid_q | s1_valid_q | s2_valid_q | s3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Operand select
  logic [31:0] operand_i;
  logic [31:0] operand_j;
  logic [31:0] s1_operand_i_q;
  logic [31:0] s1_operand_j_q;

  assign operand_i = s0_bank_q ? bank1_q[s0_i_q] : bank0_q[s0_i_q];
  assign operand_j = s0_bank_q ? bank1_q[s0_j_q] : bank0_q[s0_j_q];

  always_ff @(posedge datapath_clk) begin
    s1_operand_i_q <= operand_i;
    s1_operand_j_q <= operand_j;
    s1_meta_q      <= s0_meta;
    s1_shift_q     <= s0_shift_q;
  end

  // Partial products, Baugh-Wooley form, modulo 2^34
  function automatic logic [15:0][33:0] product_rows(input logic [15:0] a, input logic [15:0] b);
    logic [15:0][33:0] rows;
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      for (int j = 0; j < 15; j++) begin
        rows[i][i+j] = a[i] & b[j];
      end
      rows[i][i+15] = ~(a[i] & b[15]);
    end
    for (int j = 0; j < 15; j++) begin
      rows[15][15+j] = ~(a[15] & b[j]);
    end
    rows[15][30] = a[15] & b[15];
    return rows;
  endfunction

  logic [15:0]       in_phase_i;
  logic [15:0]       quadrature_i;
  logic [15:0]       in_phase_j;
  logic [15:0]       quadrature_j;
  logic [33:0]       rounding;
  logic [32:0][33:0] real_rows;
  logic [33:0][33:0] imag_rows;

  assign in_phase_i   = s1_operand_i_q[15:0];
  assign quadrature_i = s1_operand_i_q[31:16];
  assign in_phase_j   = s1_operand_j_q[15:0];
  assign quadrature_j = s1_operand_j_q[31:16];

  assign rounding = (s1_shift_q == 4'd0) ? 34'd0 : (34'd1 << (s1_shift_q - 4'd1));

  // Real part: Ii Ij + Qi Qj, correction constant 2^17 - 2^32
  assign real_rows[15:0]  = product_rows(in_phase_i, in_phase_j);
  assign real_rows[31:16] = product_rows(quadrature_i, quadrature_j);
  assign real_rows[32]    = 34'h3_0002_0000 | rounding;

  // Imaginary part: Qi Ij + (~Ii) Qj + Qj, since -Ii Qj = (~Ii) Qj + Qj.
  // The sign bit of the Qj row is inverted and its -2^15 joins the constant.
  assign imag_rows[15:0]  = product_rows(quadrature_i, in_phase_j);
  assign imag_rows[31:16] = product_rows(~in_phase_i, quadrature_j);
  assign imag_rows[32]    = {18'd0, ~quadrature_j[15], quadrature_j[14:0]};
  assign imag_rows[33]    = 34'h3_0001_8000 | rounding;

  logic [33:0] real_sum;
  logic [33:0] real_carry;
  logic [33:0] imag_sum;
  logic [33:0] imag_carry;

  bps_carry_save_tree #(
    .ROWS  (33),
    .WIDTH (34)
  ) real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  bps_carry_save_tree #(
    .ROWS  (34),
    .WIDTH (34)
  ) imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // The low bits of each carry row are always zero (three in the real
  // tree, two in the imaginary one), so they are not registered.
  localparam int REAL_CARRY_LOW = 3;
  localparam int IMAG_CARRY_LOW = 2;

  logic [33:0]                s2_real_sum_q;
  logic [33:REAL_CARRY_LOW]   s2_real_carry_q;
  logic [33:0]                s2_imag_sum_q;
  logic [33:IMAG_CARRY_LOW]   s2_imag_carry_q;

  always_ff @(posedge datapath_clk) begin
    s2_real_sum_q   <= real_sum;
    s2_real_carry_q <= real_carry[33:REAL_CARRY_LOW];
    s2_imag_sum_q   <= imag_sum;
    s2_imag_carry_q <= imag_carry[33:IMAG_CARRY_LOW];
    s2_meta_q       <= s1_meta_q;
    s2_shift_q      <= s1_shift_q;
  end

  carry_low_zero : assert property (
    @(posedge datapath_clk)
    (real_carry[REAL_CARRY_LOW-1:0] == '0) && (imag_carry[IMAG_CARRY_LOW-1:0] == '0)
  );

  // Carry-propagate add, giving P + 2^(s-1)
  logic [33:0] s3_real_q;
  logic [33:0] s3_imag_q;

  always_ff @(posedge datapath_clk) begin
    s3_real_q <= s2_real_sum_q + {s2_real_carry_q, REAL_CARRY_LOW'(0)};
    s3_imag_q <= s2_imag_sum_q + {s2_imag_carry_q, IMAG_CARRY_LOW'(0)};
    s3_meta_q <= s2_meta_q;
    s3_shift_q <= s2_shift_q;
  end

  // Arithmetic shift
  logic [32:0] real_shifted;
  logic [32:0] imag_shifted;
  logic [32:0] s4_real_q;
  logic [32:0] s4_imag_q;

  assign real_shifted = 33'($signed(s3_real_q) >>> s3_shift_q);
  assign imag_shifted = 33'($signed(s3_imag_q) >>> s3_shift_q);

  always_ff @(posedge datapath_clk) begin
    s4_real_q <= real_shifted;
    s4_imag_q <= imag_shifted;
    s4_meta_q <= s3_meta_q;
  end

  // ==========================================================================
  // Saturating add into the context word
  // ==========================================================================

  logic [31:0] stored_lane [8];
  logic [31:0] stored_real;
  logic [31:0] stored_imag;
  logic [33:0] real_total;
  logic [33:0] imag_total;
  logic [31:0] real_saturated;
  logic [31:0] imag_saturated;
  logic [2:0]  real_lane;
  logic [2:0]  imag_lane;

  for (genvar lane = 0; lane < 8; lane++) begin : stored
    assign stored_lane[lane] = acc_rdata[32*lane +: 32];
  end

  assign real_lane = s4_meta_q.power ? s4_meta_q.slot : {s4_meta_q.slot[1:0], 1'b0};
  assign imag_lane = {s4_meta_q.slot[1:0], 1'b1};

  // The first vector of a user adds to zero in place of the stored word
  assign stored_real = s4_meta_q.first ? 32'd0 : stored_lane[real_lane];
  assign stored_imag = s4_meta_q.first ? 32'd0 : stored_lane[imag_lane];

  assign real_total = {{2{stored_real[31]}}, stored_real} + {s4_real_q[32], s4_real_q};
  assign imag_total = {{2{stored_imag[31]}}, stored_imag} + {s4_imag_q[32], s4_imag_q};

  function automatic logic [31:0] saturate(input logic [33:0] value);
    if (value[33:31] == 3'b000 || value[33:31] == 3'b111) begin
      return value[31:0];
    end else if (value[33]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7fff_ffff;
    end
  endfunction

  assign real_saturated = saturate(real_total);
  assign imag_saturated = saturate(imag_total);

  logic [255:0] word_q;
  logic         word_clk;

  bps_clock_gate word_gate (
    .clk         (clk),
    .enable      (s4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : update
    logic real_hit;
    logic imag_hit;

    assign real_hit = (real_lane == 3'(lane));
    assign imag_hit = ~s4_meta_q.power & (imag_lane == 3'(lane));

    always_ff @(posedge word_clk) begin
      if (real_hit) begin
        word_q[32*lane +: 32] <= real_saturated;
      end else if (imag_hit) begin
        word_q[32*lane +: 32] <= imag_saturated;
      end
    end
  end

  // ==========================================================================
  // Context port
  // ==========================================================================

  // A word is read while its first entry is in S2, so the data register is
  // valid when the entry reaches S4. It is written in the cycle after its
  // last entry leaves S4.
  logic       acc_we_q;
  logic [6:0] acc_addr_q;
  logic       acc_ctx_q;
  logic       write_back;
  logic       word_read;

  assign write_back = s4_valid_q & s4_meta_q.word_end;
  assign word_read  = s1_valid_q & (s1_meta_q.slot == 3'd0) & ~s1_meta_q.first;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_en_q <= 1'b0;
    end else begin
      acc_en_q <= write_back | word_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      acc_we_q   <= 1'b1;
      acc_addr_q <= s4_meta_q.word;
      acc_ctx_q  <= s4_meta_q.ctx;
    end else begin
      acc_we_q   <= 1'b0;
      acc_addr_q <= s1_meta_q.word;
      acc_ctx_q  <= s1_meta_q.ctx;
    end
  end

  assign acc_en    = acc_en_q;
  assign acc_we    = acc_we_q;
  assign acc_addr  = acc_addr_q;
  assign acc_ctx   = acc_ctx_q;
  assign acc_wdata = word_q;

  // ==========================================================================
  // Context hand-over
  // ==========================================================================

  logic        close_write_q;
  logic        done_valid_q;
  logic        done_ctx_q;
  logic [15:0] done_tag_q;
  logic [15:0] done_noise_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_write_q <= 1'b0;
      done_valid_q  <= 1'b0;
    end else begin
      close_write_q <= write_back & s4_meta_q.close;
      done_valid_q  <= close_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (close_write_q) begin
      done_ctx_q   <= acc_ctx_q;
      done_tag_q   <= ctx_tag_q[acc_ctx_q];
      done_noise_q <= ctx_noise_q[acc_ctx_q];
    end
  end

  assign ctx_done_valid = done_valid_q;
  assign ctx_done_ctx   = done_ctx_q;
  assign ctx_done_tag   = done_tag_q;
  assign ctx_done_noise = done_noise_q;

endmodule
