// ============================================================================
// bps_context_store.sv : context SRAMs, port steering and read data
// ============================================================================

module bps_context_store (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Accumulator port
  input  logic          acc_ctx,
  input  logic          acc_en,
  input  logic          acc_we,
  input  logic [6:0]    acc_addr,
  input  logic [255:0]  acc_wdata,
  output logic [255:0]  acc_rdata,

  // Search port
  input  logic          srch_ctx,
  input  logic [1:0]    srch_en,
  input  logic [5:0]    srch_addr0,
  input  logic [5:0]    srch_addr1,
  output logic [255:0]  srch_rdata0,
  output logic [255:0]  srch_rdata1
);

  // ==========================================================================
  // SRAMs and steering
  // ==========================================================================

  localparam int GROUPS = 16;

  // The accumulator only touches the context it owns and the search only a
  // closed one, so the two ports never meet on one SRAM.
  logic [255:0] ram_rdata [2][2];
  logic [255:0] search_part [2][2];

  for (genvar ctx = 0; ctx < 2; ctx++) begin : context_bank
    logic acc_owns;

    assign acc_owns = acc_en & (acc_ctx == 1'(ctx));

    for (genvar half = 0; half < 2; half++) begin : sram
      logic       ram_ce;
      logic       ram_we;
      logic [5:0] ram_addr;
      logic [5:0] search_addr;

      assign search_addr = (half == 0) ? srch_addr0 : srch_addr1;
      assign ram_ce      = acc_owns ? (acc_addr[0] == 1'(half)) : (srch_en[half] & (srch_ctx == 1'(ctx)));
      assign ram_we      = acc_owns & acc_we;
      assign ram_addr    = acc_owns ? acc_addr[6:1] : search_addr;

      bps_ram_64x256 ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (acc_wdata),
        .rdata (ram_rdata[ctx][half])
      );

      // Search read-data picks, one register per 16-bit group so that no
      // pick drives more than 16 multiplexer inputs. A pick is set after a
      // search read of this SRAM, which matches the registered context
      // whenever the read-data register loads. The keep attribute stops
      // synthesis merging the copies.
      logic search_ctx_q [GROUPS];

      (* keep *)
      always_ff @(posedge clk) begin
        search_ctx_q <= '{default: srch_en[half] & (srch_ctx == 1'(ctx))};
      end

      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          search_part[ctx][half][16 * group +: 16] = {16{search_ctx_q[group]}} & ram_rdata[ctx][half][16 * group +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Accumulator read data
  // ==========================================================================

  logic acc_read_q;
  logic acc_read_ctx_q;
  logic acc_read_half_q;
  logic acc_read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_read_q <= 1'b0;
    end else begin
      acc_read_q <= acc_en & ~acc_we;
    end
  end

  always_ff @(posedge clk) begin
    acc_read_ctx_q  <= acc_ctx;
    acc_read_half_q <= acc_addr[0];
  end

  bps_clock_gate acc_read_gate (
    .clk         (clk),
    .enable      (acc_read_q),
    .test_enable (scan_en),
    .gated_clk   (acc_read_clk)
  );

  always_ff @(posedge acc_read_clk) begin
    acc_rdata <= ram_rdata[acc_read_ctx_q][acc_read_half_q];
  end

  // ==========================================================================
  // Search read data
  // ==========================================================================

  logic [1:0] search_read_q;
  logic       search_clk0;
  logic       search_clk1;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_read_q <= 2'b00;
    end else begin
      search_read_q <= srch_en;
    end
  end

  bps_clock_gate search_gate0 (
    .clk         (clk),
    .enable      (search_read_q[0]),
    .test_enable (scan_en),
    .gated_clk   (search_clk0)
  );

  bps_clock_gate search_gate1 (
    .clk         (clk),
    .enable      (search_read_q[1]),
    .test_enable (scan_en),
    .gated_clk   (search_clk1)
  );

  always_ff @(posedge search_clk0) begin
    srch_rdata0 <= search_part[0][0] | search_part[1][0];
  end

  always_ff @(posedge search_clk1) begin
    srch_rdata1 <= search_part[0][1] | search_part[1][1];
  end

endmodule
