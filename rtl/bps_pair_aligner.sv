// ============================================================================
// bps_pair_aligner.sv : correlation entries from two words to lanes
// ============================================================================

module bps_pair_aligner #(
  parameter int LANES = bps_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  align_enable,
  input  logic [1:0]            first_slot,
  input  logic                  first_parity,
  input  logic [255:0]          read_data0,
  input  logic [255:0]          read_data1,
  output logic [LANES*64-1:0]   entry
);

  // Each select bit is held in four copies of 16 loads each
  localparam int COPIES = 4;

  logic align_clk;

  bps_clock_gate align_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  // ==========================================================================
  // Source selects
  // ==========================================================================

  // Lane r takes position first_slot + r of the two words read this cycle.
  // Source index 4 * b + q is SRAM b, entry q.
  logic [7:0] source_hit [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < 8; source++) begin
        source_hit[lane][source] = (int'(first_slot) + lane) == (4 * ((source / 4) ^ int'(first_parity)) + source % 4);
      end
    end
  end

  logic [7:0] source_select [LANES][COPIES];

  always_ff @(posedge align_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        source_select[lane][copy] <= source_hit[lane];
      end
    end
  end

  // ==========================================================================
  // Entry multiplexers
  // ==========================================================================

  logic [LANES*64-1:0] entry_next;

  always_comb begin
    entry_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        for (int source = 0; source < 4; source++) begin
          entry_next[64 * lane + 16 * copy +: 16] = entry_next[64 * lane + 16 * copy +: 16]
            | ({16{source_select[lane][copy][source]}} & read_data0[64 * source + 16 * copy +: 16])
            | ({16{source_select[lane][copy][4 + source]}} & read_data1[64 * source + 16 * copy +: 16]);
        end
      end
    end
  end

  always_ff @(posedge align_clk) begin
    entry <= entry_next;
  end

endmodule
