// Parallel prefix adder

module trellis_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(int width);
    int count;
    count = 0;
    while ((1 << count) < width) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_term;
  logic [LEVELS:0][WIDTH-1:0] propagate_term;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;

  // Form bit terms, folding the carry-in into bit 0
  assign half_sum = a ^ b;
  assign generate_term[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_term[0] = half_sum;

  // Merge spans of doubling length (Sklansky)
  for (genvar l = 0; l < LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : position
      if (((i >> l) % 2) == 1) begin : merge
        localparam int LOWER = ((i >> l) << l) - 1;

        assign generate_term[l + 1][i] = generate_term[l][i] | (propagate_term[l][i] & generate_term[l][LOWER]);
        assign propagate_term[l + 1][i] = propagate_term[l][i] & propagate_term[l][LOWER];
      end else begin : pass
        assign generate_term[l + 1][i] = generate_term[l][i];
        assign propagate_term[l + 1][i] = propagate_term[l][i];
      end
    end
  end

  // Add the carries into each bit
  assign carry = {generate_term[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
