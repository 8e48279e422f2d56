// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         srs_valid;
  logic [127:0] srs_data;
  logic         srs_last;
  logic         srs_ready;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;

  bps dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .srs_valid (srs_valid),
    .srs_data  (srs_data),
    .srs_last  (srs_last),
    .srs_ready (srs_ready),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  bit stream [CHAINS][SHIFT_CYCLES];
  int checked [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];
  int seed;
  int failed;
  int expected;
  int source;

  // Functional inputs toggle at random, because scan_en must hide them
  task automatic drive_functional_inputs();
    rst_n     = 1'($urandom);
    srs_valid = 1'($urandom);
    srs_last  = 1'($urandom);
    rsp_ready = 1'($urandom);
    for (int word = 0; word < 4; word++) begin
      srs_data[32 * word +: 32] = $urandom;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stream[chain][cycle] = 1'($urandom);
      end
      checked[chain] = 0;
      misses[chain] = 0;
      first_miss[chain] = -1;
    end

    scan_en = 1'b1;
    drive_functional_inputs();

    // Shift
    // Bit n of a stream is captured at rising edge n. After edge n the
    // chain output of length L holds bit n - L + 1, inverted when the
    // chain inverts. It is sampled at the falling edge that follows.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (CHAIN_LENGTH[chain] > 0 && source >= 0) begin
          expected = stream[chain][source] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'(expected)) begin
            misses[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end
      drive_functional_inputs();
    end

    // Report
    failed = 0;
    $display("chain  length  parity         bits  misses  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] == 0 || misses[chain] != 0) begin
        failed++;
      end
      $display("%5d  %6d  %s  %4d  %6d  %s%s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", checked[chain], misses[chain],
               (CHAIN_LENGTH[chain] == 0 || checked[chain] == 0 || misses[chain] != 0) ? "FAIL" : "PASS",
               first_miss[chain] >= 0 ? $sformatf(" (first miss after edge %0d)", first_miss[chain]) : "");
    end
    $display("seed %0d, %0d shift cycles at %0.1f ns", seed, SHIFT_CYCLES, PERIOD_NS);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
