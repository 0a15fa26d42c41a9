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

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] generate_term;
  logic [WIDTH-1:0] propagate_term;

  // Form bit terms, folding the carry-in into bit 0
  assign half_sum = a ^ b;
  assign bit_generate = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};

  // Merge spans of doubling length (Sklansky). Within a level the upper half
  // of each span reads the top of its lower half, which that level leaves
  // unchanged, so the terms can be updated in place.
  always_comb begin
    generate_term = bit_generate;
    propagate_term = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) % 2) == 1) begin
          generate_term[i] = generate_term[i] | (propagate_term[i] & generate_term[((i >> level) << level) - 1]);
          propagate_term[i] = propagate_term[i] & propagate_term[((i >> level) << level) - 1];
        end
      end
    end
  end

  // Add the carries into each bit
  assign sum = half_sum ^ {generate_term[WIDTH-2:0], carry_in};

endmodule
