// Sample less tap 0 term

module trellis_residual (
  input  logic                   clk_residual,
  input  logic [55:0]            sample,
  input  logic [19:0][27:0]      entries,
  output logic [7:0][3:0][14:0]  residual
);

  logic [7:0][3:0][14:0] residual_next;

  for (genvar p = 0; p < 8; p++) begin : symbol
    for (genvar a = 0; a < 2; a++) begin : antenna
      logic [13:0] real_term;
      logic [13:0] imag_term;
      logic        real_carry;
      logic        imag_carry;

      // Rotate tap 0 by half a turn more, which negates it
      trellis_rotate u_rotate (
        .entry_even (entries[10 * a]),
        .entry_odd  (entries[10 * a + 1]),
        .symbol     (3'(p + 4)),
        .real_term  (real_term),
        .imag_term  (imag_term),
        .real_carry (real_carry),
        .imag_carry (imag_carry)
      );

      // Add the negated term to the sample
      trellis_adder #(
        .WIDTH (15)
      ) u_real (
        .a        (15'(signed'(sample[28 * a +: 14]))),
        .b        (15'(signed'(real_term))),
        .carry_in (real_carry),
        .sum      (residual_next[p][2 * a])
      );

      trellis_adder #(
        .WIDTH (15)
      ) u_imag (
        .a        (15'(signed'(sample[28 * a + 14 +: 14]))),
        .b        (15'(signed'(imag_term))),
        .carry_in (imag_carry),
        .sum      (residual_next[p][2 * a + 1])
      );
    end
  end

  always_ff @(posedge clk_residual) begin
    residual <= residual_next;
  end

endmodule
