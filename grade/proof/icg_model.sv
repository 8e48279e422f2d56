// ============================================================================
// icg_model.sv : latch model of the kit ICG cell for proofs
// ============================================================================

// The enable is caught while the clock is low and gates the next high phase.
// The proofs turn each gated register into an enabled one on the ungated
// clock, with the enable that this latch holds at the rising edge.
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
