// Modulo comparison

module trellis_less #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  logic [WIDTH-1:0] difference;

  // Take the sign of a - b, so the order wraps with the modulus
  trellis_adder #(
    .WIDTH (WIDTH)
  ) u_subtract (
    .a        (a),
    .b        (~b),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign less = difference[WIDTH-1];

endmodule
