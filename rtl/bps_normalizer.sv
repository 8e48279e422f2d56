// ============================================================================
// bps_normalizer.sv : block exponent, scaled powers and noise
// ============================================================================

module bps_normalizer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          start,
  input  logic [1023:0] power,
  input  logic [15:0]   noise,
  output logic [3:0]    exponent,
  output logic [511:0]  power_scaled,
  output logic [15:0]   noise_scaled
);

  // ==========================================================================
  // Exponent
  // ==========================================================================

  logic [31:0] power_any;

  always_comb begin
    power_any = '0;
    for (int q = 0; q < 32; q++) begin
      power_any = power_any | power[32 * q +: 32];
    end
  end

  // Smallest e with every power below 2^(16 + e), limited to 15
  logic [3:0] exponent_next;

  always_comb begin
    exponent_next = '0;
    for (int q = 0; q < 15; q++) begin
      if (power_any[16 + q]) begin
        exponent_next = 4'(q + 1);
      end
    end
    if (power_any[31]) begin
      exponent_next = 4'd15;
    end
  end

  logic exponent_clk;

  bps_clock_gate exponent_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  // One exponent copy per power shifter, and one for the noise
  logic [3:0] shift_power [32];
  logic [3:0] shift_noise;

  always_ff @(posedge exponent_clk) begin
    exponent    <= exponent_next;
    shift_power <= '{default: exponent_next};
    shift_noise <= exponent_next;
  end

  // ==========================================================================
  // Scaled powers and noise
  // ==========================================================================

  logic scale_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_pending <= 1'b0;
    end else begin
      scale_pending <= start;
    end
  end

  logic scale_clk;

  bps_clock_gate scale_gate (
    .clk         (clk),
    .enable      (scale_pending),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // Staged shift; bits above 15 + e are zero because e covers the largest power
  logic [22:0] power_shift8 [32];
  logic [18:0] power_shift4 [32];
  logic [16:0] power_shift2 [32];
  logic [15:0] power_shift1 [32];

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      power_shift8[q] = shift_power[q][3] ? power[32 * q + 8 +: 23] : power[32 * q +: 23];
      power_shift4[q] = shift_power[q][2] ? power_shift8[q][22:4] : power_shift8[q][18:0];
      power_shift2[q] = shift_power[q][1] ? power_shift4[q][18:2] : power_shift4[q][16:0];
      power_shift1[q] = shift_power[q][0] ? power_shift2[q][16:1] : power_shift2[q][15:0];
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int q = 0; q < 32; q++) begin
      power_scaled[16 * q +: 16] <= power_shift1[q];
    end
    noise_scaled <= noise >> shift_noise;
  end

endmodule
