// Soft value quantizer

module trellis_soft_quant (
  input  logic [17:0] difference,
  input  logic [3:0]  shift,
  output logic [4:0]  value
);

  logic signed [17:0] scaled;
  logic               above;
  logic               below;

  // Shift right, truncating toward minus infinity
  assign scaled = signed'(difference) >>> shift;

  // Saturate to 5 bits
  assign above = !scaled[17] && (scaled[16:4] != 13'd0);
  assign below = scaled[17] && (scaled[16:4] != 13'h1fff);
  assign value = above ? 5'h0f : below ? 5'h10 : scaled[4:0];

endmodule
