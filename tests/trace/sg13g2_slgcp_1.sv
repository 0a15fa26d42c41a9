// Clock gate cell for simulation

// The kit's model feeds its latch from the delayed inputs of its timing checks. Nothing
// drives those in a simulation without timing checks, so the harness uses this cell instead.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic CLK,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
