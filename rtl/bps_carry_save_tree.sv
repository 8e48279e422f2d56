// ============================================================================
// bps_carry_save_tree.sv : 3:2 compressor tree to sum and carry
// ============================================================================

module bps_carry_save_tree #(
  parameter int ROWS  = 34,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Row count after one level of 3:2 compressors
  function automatic int reduced(input int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a        = stage[level-1].row[3*group];
        assign b        = stage[level-1].row[3*group+1];
        assign c        = stage[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end
      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : pass
        assign row[2*GROUPS+rest-3*GROUPS] = stage[level-1].row[rest];
      end
    end
  end

  assign sum   = stage[LEVELS].row[0];
  assign carry = stage[LEVELS].row[1];

endmodule
