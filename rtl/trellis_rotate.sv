// Tap table rotation

module trellis_rotate (
  input  logic [27:0] entry_even,
  input  logic [27:0] entry_odd,
  input  logic [2:0]  symbol,
  output logic [13:0] real_term,
  output logic [13:0] imag_term,
  output logic        real_carry,
  output logic        imag_carry
);

  logic [13:0] entry_real;
  logic [13:0] entry_imag;
  logic [1:0]  turn;

  // Pick the stored eighth turn
  assign entry_real = symbol[0] ? entry_odd[13:0] : entry_even[13:0];
  assign entry_imag = symbol[0] ? entry_odd[27:14] : entry_even[27:14];

  assign turn = symbol[2:1];

  // Turn by quarter turns. A negated part leaves the inverted value here and
  // its +1 in the carry, so the adders downstream absorb the increment.
  always_comb begin
    case (turn)
      2'd0: begin
        real_term = entry_real;
        imag_term = entry_imag;
      end
      2'd1: begin
        real_term = ~entry_imag;
        imag_term = entry_real;
      end
      2'd2: begin
        real_term = ~entry_real;
        imag_term = ~entry_imag;
      end
      default: begin
        real_term = entry_imag;
        imag_term = ~entry_real;
      end
    endcase
  end

  // Add one for each inverted part
  assign real_carry = symbol[2] ^ symbol[1];
  assign imag_carry = symbol[2];

endmodule
