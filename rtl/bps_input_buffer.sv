// ============================================================================
// bps_input_buffer.sv : vector buffer SRAM and side queue
// ============================================================================

module bps_input_buffer
  import bps_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Ingress
  input  logic          beat_write,
  input  logic [2:0]    beat_index,
  input  logic [127:0]  beat_data,
  input  logic          vector_commit,
  input  side_entry_t   commit_entry,
  output logic          slot_free,

  // Accumulator
  output logic          vec_available,
  output side_entry_t   vec_entry,
  input  logic          read_request,
  input  logic [3:0]    read_word,
  output logic          read_grant,
  output logic [63:0]   read_data,
  output logic          read_data_valid,
  input  logic          vec_pop
);

  // ==========================================================================
  // Slot pointers and counts
  // ==========================================================================

  // The allocated count includes a commit whose last word is still being
  // written, so the ingress sees a full buffer one cycle early.
  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [4:0] allocated_q;
  logic [4:0] committed_q;
  logic       commit_pending_q;
  logic       write_high_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q           <= 4'd0;
      tail_q           <= 4'd0;
      allocated_q      <= 5'd0;
      committed_q      <= 5'd0;
      commit_pending_q <= 1'b0;
      write_high_q     <= 1'b0;
    end else begin
      commit_pending_q <= vector_commit;
      write_high_q     <= beat_write;
      if (vec_pop) begin
        head_q <= head_q + 4'd1;
      end
      if (commit_pending_q) begin
        tail_q <= tail_q + 4'd1;
      end
      allocated_q <= allocated_q + {4'd0, vector_commit} - {4'd0, vec_pop};
      committed_q <= committed_q + {4'd0, commit_pending_q} - {4'd0, vec_pop};
    end
  end

  assign slot_free     = ~allocated_q[4];
  assign vec_available = committed_q != 5'd0;

  // ==========================================================================
  // Side queue
  // ==========================================================================

  side_entry_t side_queue_q [VECTOR_SLOTS];
  logic        queue_clk;

  bps_clock_gate queue_gate (
    .clk         (clk),
    .enable      (commit_pending_q),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    side_queue_q[tail_q] <= commit_entry;
  end

  assign vec_entry = side_queue_q[head_q];

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A data beat is written as two words in consecutive cycles, and the
  // ingress holds the beat for both. Reads take the cycles left over.
  logic         write_any;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  assign write_any  = beat_write | write_high_q;
  assign read_grant = read_request & ~write_any;
  assign ram_ce     = write_any | read_request;
  assign ram_addr   = write_any ? {tail_q, beat_index, write_high_q} : {head_q, read_word};
  assign ram_wdata  = write_high_q ? beat_data[127:64] : beat_data[63:0];

  bps_ram_256x64 ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_any),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic        read_issued_q;
  logic        read_valid_q;
  logic [63:0] read_data_q;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      read_issued_q <= read_grant;
      read_valid_q  <= read_issued_q;
    end
  end

  bps_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_issued_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= ram_rdata;
  end

  assign read_data       = read_data_q;
  assign read_data_valid = read_valid_q;

endmodule
