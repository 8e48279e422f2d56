// ============================================================================
// bps_search_lane.sv : one beam-pair metric per cycle
// ============================================================================

module bps_search_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         lane_enable,
  input  logic [8:0]   pair_index [3],
  input  logic         pair_valid,
  input  logic [33:0]  scaled_entry,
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

  // Low metric bits finished by a carry-propagate add in tree 2
  localparam int LOW = 18;

  // Invalid pairs carry a metric below every real one (real metrics lie in
  // -2^33 to 2^34 - 1), so they never win and never tie.
  localparam logic [34:0] METRIC_FLOOR = 35'h4_0000_0000;

  function automatic logic [8:0] row_start(input int row);
    return 9'(31 * row - (row * (row - 1)) / 2);
  endfunction

  function automatic logic [4:0] column_offset(input int row);
    return 5'(row + 1 - int'(row_start(row)));
  endfunction

  // Operand copy that feeds a product bit, chosen by the other factor's bit
  function automatic int partner(input int bit_index);
    return bit_index / 6;
  endfunction

  // Rows g and g + 9 of the folded square of a 16-bit value, packed in one
  // vector. Each term v[i] v[j] takes v[i] from copy partner(j) and v[j] from
  // copy partner(i), which spreads every bit's loads over the three copies.
  function automatic logic [34:0] square_row(input logic [2:0][15:0] value, input int group);
    logic [34:0] row;
    row = '0;
    for (int i = group; i < 16; i += 9) begin
      for (int j = i + 1; j < 16; j++) begin
        row[i + j + 1] = value[partner(j)][i] & value[partner(i)][j];
      end
      row[2 * i] = value[0][i];
    end
    return row;
  endfunction

  // Bits outside a negated row are ones, and each negation adds one
  function automatic logic [34:0] negation_constant();
    logic [34:0] total;
    total = '0;
    for (int group = 0; group < 9; group++) begin
      total = total + 2 * ((~square_row({3{16'hffff}}, group)) + 35'd1);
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

  // The shape of a compressor row: the bits that are the same for every
  // operand, and their values
  typedef struct packed {
    logic [34:0] known;
    logic [34:0] value;
  } row_shape_t;

  function automatic row_shape_t shape_sum(input row_shape_t a, input row_shape_t b, input row_shape_t c);
    logic [34:0] known;
    known = a.known & b.known & c.known;
    return {known, (a.value ^ b.value ^ c.value) & known};
  endfunction

  // A majority is known once two of its inputs are known and equal
  function automatic row_shape_t shape_carry(input row_shape_t a, input row_shape_t b, input row_shape_t c);
    logic [34:0] zero_a, zero_b, zero_c;
    logic [34:0] one_a, one_b, one_c;
    logic [34:0] majority_zero, majority_one;
    zero_a        = a.known & ~a.value;
    zero_b        = b.known & ~b.value;
    zero_c        = c.known & ~c.value;
    one_a         = a.known & a.value;
    one_b         = b.known & b.value;
    one_c         = c.known & c.value;
    majority_zero = (zero_a & zero_b) | (zero_a & zero_c) | (zero_b & zero_c);
    majority_one  = (one_a & one_b) | (one_a & one_c) | (one_b & one_c);
    return {((majority_zero | majority_one) << 1) | 35'd1, majority_one << 1};
  endfunction

  // Tree 1's input rows as level0 builds them, reduced level by level as
  // tree 1 does: each level compresses whole groups of three and passes the
  // remaining rows on
  function automatic row_shape_t [5:0] partial_shape();
    logic [$bits(row_shape_t)-1:0] rows [ROWS];
    logic [$bits(row_shape_t)-1:0] next [ROWS];
    row_shape_t [5:0] result;
    int count;
    int groups;
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = '0;
      next[r] = '0;
    end
    for (int q = 0; q < 17; q++) begin
      rows[q] = {~(35'h1_ffff << q), 35'd0};
    end
    for (int group = 0; group < 9; group++) begin
      rows[17 + group] = {~square_row({3{16'hffff}}, group), 35'd0};
      rows[26 + group] = {~square_row({3{16'hffff}}, group), 35'd0};
    end
    rows[35] = {~(35'hffff << 17), 35'd0};
    rows[36] = {~(35'hffff << 17), 35'd0};
    rows[37] = {35'h0_ffff_ffff, NEGATION_CONSTANT & 35'h0_ffff_ffff};
    count = ROWS;
    while (count > 6) begin
      groups = count / 3;
      for (int t = 0; t < groups; t++) begin
        next[2 * t]     = shape_sum(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
        next[2 * t + 1] = shape_carry(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r - groups] = rows[r];
      end
      count = count - groups;
      for (int r = 0; r < ROWS; r++) begin
        rows[r] = next[r];
      end
    end
    result = {rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
    return result;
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

  // ==========================================================================
  // Pair decode, row
  // ==========================================================================

  // Rows 0 to 10 compare against the first pair index copy, rows 11 to 21
  // against the second and the rest against the third
  logic [30:0] row_hit;

  always_comb begin
    for (int q = 0; q < 31; q++) begin
      row_hit[q] = (pair_index[q / 11] >= row_start(q)) && (pair_index[q / 11] < row_start(q + 1));
    end
  end

  logic [30:0] row_decoded;
  logic [4:0]  index_low;
  logic        valid_decoded;

  always_ff @(posedge lane_clk) begin
    row_decoded   <= row_hit;
    index_low     <= pair_index[0][4:0];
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
    for (int q = 0; q < 31; q++) begin
      offset = offset | ({5{row_decoded[q]}} & column_offset(q));
      row    = row | ({5{row_decoded[q]}} & 5'(q));
    end
  end

  assign column = index_low + offset;

  logic [30:0] row_select;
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
  // Operands: power fetch and noise loading
  // ==========================================================================

  logic [15:0] power_row;
  logic [15:0] power_column;

  always_comb begin
    power_row    = '0;
    power_column = '0;
    for (int q = 0; q < 31; q++) begin
      power_row    = power_row | ({16{row_select[q]}} & power_scaled[16 * q +: 16]);
    end
    for (int q = 0; q < 32; q++) begin
      power_column = power_column | ({16{column_select[q]}} & power_scaled[16 * q +: 16]);
    end
  end

  // Every operand bit of the multiplier tree feeds up to 17 products, so
  // each operand register is held in three copies. The keep attribute stops
  // synthesis merging them.
  logic [16:0] factor_row    [3];
  logic [16:0] factor_column [3];
  logic [16:0] real_norm     [3];
  logic [16:0] imag_norm     [3];
  logic [4:0]  row_tree;
  logic [4:0]  column_tree;
  logic        valid_tree;

  (* keep *)
  always_ff @(posedge lane_clk) begin
    factor_row    <= '{default: 17'(noise_scaled) + 17'(power_row)};
    factor_column <= '{default: 17'(noise_scaled) + 17'(power_column)};
    real_norm     <= '{default: scaled_entry[16:0]};
    imag_norm     <= '{default: scaled_entry[33:17]};
  end

  always_ff @(posedge lane_clk) begin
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
  // Product bit q + j takes factor_column[q] from copy partner(j) and
  // factor_row[j] from copy partner(q)
  logic [34:0] level0 [ROWS];

  always_comb begin
    for (int q = 0; q < 17; q++) begin
      level0[q] = '0;
      for (int j = 0; j < 17; j++) begin
        level0[q][q + j] = factor_column[partner(j)][q] & factor_row[partner(q)][j];
      end
    end
    for (int group = 0; group < 9; group++) begin
      level0[17 + group] = (~square_row({real_norm[2][15:0], real_norm[1][15:0], real_norm[0][15:0]}, group))
        & square_row({3{16'hffff}}, group);
      level0[26 + group] = (~square_row({imag_norm[2][15:0], imag_norm[1][15:0], imag_norm[0][15:0]}, group))
        & square_row({3{16'hffff}}, group);
    end
    level0[35] = '0;
    level0[36] = '0;
    for (int b = 0; b < 16; b++) begin
      level0[35][17 + b] = real_norm[partner(b)][16] & real_norm[1][b];
      level0[36][17 + b] = imag_norm[partner(b)][16] & imag_norm[1][b];
    end
    level0[37] = NEGATION_CONSTANT - ((35'(real_norm[0][16]) + 35'(imag_norm[0][16])) << 32);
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

  // Bits of tree 1's output rows that the rows' shape fixes are not
  // registered, since a flop that always holds a constant serves no
  // function. partial_shape() finds them.
  localparam row_shape_t [5:0] PARTIAL_SHAPE = partial_shape();

  logic [34:0] partial_sum [6];
  logic [4:0]  row_reduce;
  logic [4:0]  column_reduce;
  logic        valid_reduce;

  for (genvar r = 0; r < 6; r++) begin : g_partial_row
    for (genvar b = 0; b < 35; b++) begin : g_partial_bit
      if (PARTIAL_SHAPE[r].known[b]) begin : g_constant
        assign partial_sum[r][b] = PARTIAL_SHAPE[r].value[b];
      end else begin : g_register
        always_ff @(posedge lane_clk) begin
          partial_sum[r][b] <= level5[r][b];
        end
      end
    end
  end

  // Tree 1 delivers the constant bits that are left unregistered.
  for (genvar r = 0; r < 6; r++) begin : g_shape_check
    partial_shape_holds : assert property (
      @(posedge lane_clk)
      valid_tree |-> (level5[r] & PARTIAL_SHAPE[r].known) == PARTIAL_SHAPE[r].value
    );
  end

  always_ff @(posedge lane_clk) begin
    row_reduce    <= row_tree;
    column_reduce <= column_tree;
    valid_reduce  <= valid_tree;
  end

  // ==========================================================================
  // Tree 2: three carry-save levels, then the low bits' carry-propagate add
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

  logic [LOW:0] low_total;

  assign low_total = {1'b0, level8[0][LOW-1:0]} + {1'b0, level8[1][LOW-1:0]};

  // metric_sum holds the finished low bits under the upper sum row, and
  // metric_carry the upper carry row above the low bits' carry out
  logic [34:0]     metric_sum;
  logic [35-LOW:0] metric_carry;
  logic [4:0]      row_add;
  logic [4:0]      column_add;
  logic            valid_add [2];

  always_ff @(posedge lane_clk) begin
    metric_sum   <= {level8[0][34:LOW], low_total[LOW-1:0]};
    metric_carry <= {level8[1][34:LOW], low_total[LOW]};
    row_add      <= row_reduce;
    column_add   <= column_reduce;
  end

  // One valid copy gates the low bits and the other the high bits
  (* keep *)
  always_ff @(posedge lane_clk) begin
    valid_add <= '{default: valid_reduce};
  end

  // ==========================================================================
  // Final add
  // ==========================================================================

  // High bits: sum row plus carry row plus the carry out of the low bits,
  // in one adder with the carry in on an extra low bit
  logic [35-LOW:0] high_total;

  assign high_total = {metric_sum[34:LOW], 1'b1} + metric_carry;

  always_ff @(posedge lane_clk) begin
    metric[LOW-1:0] <= valid_add[0] ? metric_sum[LOW-1:0] : METRIC_FLOOR[LOW-1:0];
    metric[34:LOW]  <= valid_add[1] ? high_total[35-LOW:1] : METRIC_FLOOR[34:LOW];
    metric_valid    <= valid_add[1];
    metric_row      <= row_add;
    metric_column   <= column_add;
  end

endmodule
