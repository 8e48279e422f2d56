// ============================================================================
// bps_search_lane.sv : one beam-pair metric per cycle
// ============================================================================

module bps_search_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         lane_enable,
  input  logic [3:0]   exponent,
  input  logic [8:0]   pair_index,
  input  logic         pair_valid,
  input  logic [63:0]  entry,
  input  logic [511:0] power_scaled,
  input  logic [15:0]  noise_scaled,
  output logic [34:0]  metric,
  output logic         metric_valid,
  output logic [4:0]   metric_row,
  output logic [4:0]   metric_column
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ROWS = 38;

  // Invalid pairs carry a metric below every real one (real metrics lie in
  // -2^33 to 2^34 - 1), so they never win and never tie.
  localparam logic [34:0] METRIC_FLOOR = 35'h4_0000_0000;

  function automatic logic [8:0] row_start(input int row);
    return 9'(31 * row - (row * (row - 1)) / 2);
  endfunction

  function automatic logic [4:0] column_offset(input int row);
    return 5'(row + 1 - int'(row_start(row)));
  endfunction

  // Rows g and g + 9 of the folded square of a 16-bit value, packed in one vector
  function automatic logic [34:0] square_row(input logic [15:0] value, input int group);
    logic [34:0] row;
    row = '0;
    for (int i = group; i < 16; i += 9) begin
      row = row | ({35{value[i]}} & ((35'(value) >> (i + 1)) << (2 * i + 2)));
      row[2 * i] = value[i];
    end
    return row;
  endfunction

  // Bits outside a negated row are ones, and each negation adds one
  function automatic logic [34:0] negation_constant();
    logic [34:0] total;
    total = '0;
    for (int group = 0; group < 9; group++) begin
      total = total + 2 * ((~square_row(16'hffff, group)) + 35'd1);
    end
    return total;
  endfunction

  localparam logic [34:0] NEGATION_CONSTANT = negation_constant();

  function automatic logic [34:0] compress_sum(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [34:0] compress_carry(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic lane_clk;

  bps_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Exponent copies, one per shifter group to limit fanout. They follow the
  // normalizer's register on every lane clock, which holds the search's
  // exponent from before the first correlation word reaches this lane.
  logic [3:0] exponent_real;
  logic [3:0] exponent_imag;
  logic [3:0] exponent_limit;

  always_ff @(posedge lane_clk) begin
    exponent_real  <= exponent;
    exponent_imag  <= exponent;
    exponent_limit <= exponent;
  end

  // ==========================================================================
  // Pair decode, row
  // ==========================================================================

  logic [31:0] row_hit;

  always_comb begin
    for (int q = 0; q < 31; q++) begin
      row_hit[q] = (pair_index >= row_start(q)) && (pair_index < row_start(q + 1));
    end
    row_hit[31] = 1'b0;
  end

  logic [31:0] row_decoded;
  logic [4:0]  index_low;
  logic        valid_decoded;

  always_ff @(posedge lane_clk) begin
    row_decoded   <= row_hit;
    index_low     <= pair_index[4:0];
    valid_decoded <= pair_valid;
  end

  // ==========================================================================
  // Pair decode, column
  // ==========================================================================

  // The column is k - row_start(i) + i + 1, which lies in 1 to 31, so five
  // bits of the sum are enough.
  logic [4:0]  offset;
  logic [4:0]  column;
  logic [4:0]  row;

  always_comb begin
    offset = '0;
    row    = '0;
    for (int q = 0; q < 32; q++) begin
      offset = offset | ({5{row_decoded[q]}} & column_offset(q));
      row    = row | ({5{row_decoded[q]}} & 5'(q));
    end
  end

  assign column = index_low + offset;

  logic [31:0] row_select;
  logic [31:0] column_select;
  logic [4:0]  row_fetch;
  logic [4:0]  column_fetch;
  logic        valid_fetch;

  always_ff @(posedge lane_clk) begin
    row_select    <= row_decoded;
    column_select <= 32'b1 << column;
    row_fetch     <= row;
    column_fetch  <= column;
    valid_fetch   <= valid_decoded;
  end

  // ==========================================================================
  // Normalize: shift by e and saturate to 17 bits
  // ==========================================================================

  logic [31:0] real_part;
  logic [31:0] imag_part;

  assign real_part = entry[31:0];
  assign imag_part = entry[63:32];

  // Staged right shift; bits above 16 + e are never needed because e <= 15
  logic [23:0] real_shift8;
  logic [19:0] real_shift4;
  logic [17:0] real_shift2;
  logic [16:0] real_shift1;
  logic [23:0] imag_shift8;
  logic [19:0] imag_shift4;
  logic [17:0] imag_shift2;
  logic [16:0] imag_shift1;

  assign real_shift8 = exponent_real[3] ? real_part[31:8] : real_part[23:0];
  assign real_shift4 = exponent_real[2] ? real_shift8[23:4] : real_shift8[19:0];
  assign real_shift2 = exponent_real[1] ? real_shift4[19:2] : real_shift4[17:0];
  assign real_shift1 = exponent_real[0] ? real_shift2[17:1] : real_shift2[16:0];

  assign imag_shift8 = exponent_imag[3] ? imag_part[31:8] : imag_part[23:0];
  assign imag_shift4 = exponent_imag[2] ? imag_shift8[23:4] : imag_shift8[19:0];
  assign imag_shift2 = exponent_imag[1] ? imag_shift4[19:2] : imag_shift4[17:0];
  assign imag_shift1 = exponent_imag[0] ? imag_shift2[17:1] : imag_shift2[16:0];

  // In range for exponent e when bits 31 down to 16 + e all equal the sign
  logic [14:0] real_equal;
  logic [14:0] imag_equal;
  logic [15:0] real_fits;
  logic [15:0] imag_fits;

  assign real_equal = real_part[30:16] ~^ {15{real_part[31]}};
  assign imag_equal = imag_part[30:16] ~^ {15{imag_part[31]}};

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      real_fits[q] = (real_equal >> q) == (15'h7fff >> q);
      imag_fits[q] = (imag_equal >> q) == (15'h7fff >> q);
    end
  end

  logic [16:0] real_limited;
  logic [16:0] imag_limited;

  assign real_limited = real_fits[exponent_limit] ? real_shift1 : {real_part[31], {16{~real_part[31]}}};
  assign imag_limited = imag_fits[exponent_limit] ? imag_shift1 : {imag_part[31], {16{~imag_part[31]}}};

  // ==========================================================================
  // Operands: power fetch and noise loading
  // ==========================================================================

  logic [15:0] power_row;
  logic [15:0] power_column;

  always_comb begin
    power_row    = '0;
    power_column = '0;
    for (int q = 0; q < 32; q++) begin
      power_row    = power_row | ({16{row_select[q]}} & power_scaled[16 * q +: 16]);
      power_column = power_column | ({16{column_select[q]}} & power_scaled[16 * q +: 16]);
    end
  end

  logic [16:0] factor_row;
  logic [16:0] factor_column;
  logic [16:0] real_norm;
  logic [16:0] imag_norm;
  logic [4:0]  row_tree;
  logic [4:0]  column_tree;
  logic        valid_tree;

  always_ff @(posedge lane_clk) begin
    factor_row    <= noise_scaled + power_row;
    factor_column <= noise_scaled + power_column;
    real_norm     <= real_limited;
    imag_norm     <= imag_limited;
    row_tree      <= row_fetch;
    column_tree   <= column_fetch;
    valid_tree    <= valid_fetch;
  end

  // ==========================================================================
  // Tree 1: partial products and five carry-save levels
  // ==========================================================================

  // m = a * b - re^2 - im^2 modulo 2^35, which is exact because m fits 35
  // bits. A 17-bit part x = u - s * 2^16 gives x^2 = u^2 - s * u * 2^17 + s * 2^32,
  // so each square becomes a folded 16-bit square (negated), a positive
  // correction row and a sign-dependent constant.
  logic [15:0] real_magnitude;
  logic [15:0] imag_magnitude;
  logic        real_sign;
  logic        imag_sign;

  assign real_magnitude = real_norm[15:0];
  assign imag_magnitude = imag_norm[15:0];
  assign real_sign      = real_norm[16];
  assign imag_sign      = imag_norm[16];

  logic [34:0] level0 [ROWS];

  always_comb begin
    for (int q = 0; q < 17; q++) begin
      level0[q] = {35{factor_column[q]}} & (35'(factor_row) << q);
    end
    for (int group = 0; group < 9; group++) begin
      level0[17 + group] = (~square_row(real_magnitude, group)) & square_row(16'hffff, group);
      level0[26 + group] = (~square_row(imag_magnitude, group)) & square_row(16'hffff, group);
    end
    level0[35] = ({35{real_sign}} & 35'(real_magnitude)) << 17;
    level0[36] = ({35{imag_sign}} & 35'(imag_magnitude)) << 17;
    level0[37] = NEGATION_CONSTANT - ((35'(real_sign) + 35'(imag_sign)) << 32);
  end

  logic [34:0] level1 [26];
  logic [34:0] level2 [18];
  logic [34:0] level3 [12];
  logic [34:0] level4 [8];
  logic [34:0] level5 [6];

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      level1[2 * t]     = compress_sum(level0[3 * t], level0[3 * t + 1], level0[3 * t + 2]);
      level1[2 * t + 1] = compress_carry(level0[3 * t], level0[3 * t + 1], level0[3 * t + 2]);
    end
    level1[24] = level0[36];
    level1[25] = level0[37];

    for (int t = 0; t < 8; t++) begin
      level2[2 * t]     = compress_sum(level1[3 * t], level1[3 * t + 1], level1[3 * t + 2]);
      level2[2 * t + 1] = compress_carry(level1[3 * t], level1[3 * t + 1], level1[3 * t + 2]);
    end
    level2[16] = level1[24];
    level2[17] = level1[25];

    for (int t = 0; t < 6; t++) begin
      level3[2 * t]     = compress_sum(level2[3 * t], level2[3 * t + 1], level2[3 * t + 2]);
      level3[2 * t + 1] = compress_carry(level2[3 * t], level2[3 * t + 1], level2[3 * t + 2]);
    end

    for (int t = 0; t < 4; t++) begin
      level4[2 * t]     = compress_sum(level3[3 * t], level3[3 * t + 1], level3[3 * t + 2]);
      level4[2 * t + 1] = compress_carry(level3[3 * t], level3[3 * t + 1], level3[3 * t + 2]);
    end

    for (int t = 0; t < 2; t++) begin
      level5[2 * t]     = compress_sum(level4[3 * t], level4[3 * t + 1], level4[3 * t + 2]);
      level5[2 * t + 1] = compress_carry(level4[3 * t], level4[3 * t + 1], level4[3 * t + 2]);
    end
    level5[4] = level4[6];
    level5[5] = level4[7];
  end

  logic [34:0] partial_sum [6];
  logic [4:0]  row_reduce;
  logic [4:0]  column_reduce;
  logic        valid_reduce;

  always_ff @(posedge lane_clk) begin
    partial_sum   <= level5;
    row_reduce    <= row_tree;
    column_reduce <= column_tree;
    valid_reduce  <= valid_tree;
  end

  // ==========================================================================
  // Tree 2: three carry-save levels to one sum and one carry
  // ==========================================================================

  logic [34:0] level6 [4];
  logic [34:0] level7 [3];
  logic [34:0] level8 [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      level6[2 * t]     = compress_sum(partial_sum[3 * t], partial_sum[3 * t + 1], partial_sum[3 * t + 2]);
      level6[2 * t + 1] = compress_carry(partial_sum[3 * t], partial_sum[3 * t + 1], partial_sum[3 * t + 2]);
    end

    level7[0] = compress_sum(level6[0], level6[1], level6[2]);
    level7[1] = compress_carry(level6[0], level6[1], level6[2]);
    level7[2] = level6[3];

    level8[0] = compress_sum(level7[0], level7[1], level7[2]);
    level8[1] = compress_carry(level7[0], level7[1], level7[2]);
  end

  logic [34:0] metric_sum;
  logic [34:0] metric_carry;
  logic [4:0]  row_add;
  logic [4:0]  column_add;
  logic        valid_add;

  always_ff @(posedge lane_clk) begin
    metric_sum   <= level8[0];
    metric_carry <= level8[1];
    row_add      <= row_reduce;
    column_add   <= column_reduce;
    valid_add    <= valid_reduce;
  end

  // ==========================================================================
  // Final add
  // ==========================================================================

  always_ff @(posedge lane_clk) begin
    metric        <= valid_add ? metric_sum + metric_carry : METRIC_FLOOR;
    metric_valid  <= valid_add;
    metric_row    <= row_add;
    metric_column <= column_add;
  end

endmodule
