// Feedback of the seeds

module trellis_seed (
  input  logic                 clk_load,
  input  logic [19:0][27:0]    entries,
  input  logic [11:0]          seed,
  output logic [3:0][15:0]     seed_feedback
);

  logic [3:0][3:0][15:0] term;
  logic [3:0][3:0]       increment;
  logic [3:0][15:0]      sum_q;
  logic [3:0][15:0]      carry_q;
  logic [3:0][1:0]       increment_q;

  // Look up taps 1 to 4 for the four seed symbols, negated by a half turn
  for (genvar i = 1; i <= 4; i++) begin : tap
    for (genvar a = 0; a < 2; a++) begin : antenna
      logic [13:0] real_term;
      logic [13:0] imag_term;

      trellis_rotate u_rotate (
        .entry_even (entries[10 * a + 2 * i]),
        .entry_odd  (entries[10 * a + 2 * i + 1]),
        .symbol     (seed[3 * (i - 1) +: 3] ^ 3'b100),
        .real_term  (real_term),
        .imag_term  (imag_term),
        .real_carry (increment[2 * a][i - 1]),
        .imag_carry (increment[2 * a + 1][i - 1])
      );

      assign term[2 * a][i - 1] = 16'(signed'(real_term));
      assign term[2 * a + 1][i - 1] = 16'(signed'(imag_term));
    end
  end

  // Compress the four terms with two increments while the table is copied,
  // and keep the other two increments
  for (genvar k = 0; k < 4; k++) begin : compress
    logic [15:0] sum_row;
    logic [15:0] carry_row;

    trellis_compress #(
      .WIDTH (16)
    ) u_compress (
      .a           (term[k][0]),
      .b           (term[k][1]),
      .c           (term[k][2]),
      .d           (term[k][3]),
      .transfer_in (increment[k][0]),
      .carry_in    (increment[k][1]),
      .sum         (sum_row),
      .carry       (carry_row)
    );

    always_ff @(posedge clk_load) begin
      sum_q[k] <= sum_row;
      carry_q[k] <= carry_row;
      increment_q[k] <= increment[k][3:2];
    end
  end

  // Add the rows and the other two increments, modulo 2^16
  for (genvar k = 0; k < 4; k++) begin : part
    logic [15:0] merged_sum;
    logic [15:0] merged_carry;

    // Merge the third increment into bit 0
    assign merged_sum = sum_q[k] ^ carry_q[k] ^ {15'd0, increment_q[k][0]};
    assign merged_carry = {(sum_q[k][14:0] & carry_q[k][14:0]) | (sum_q[k][14:0] & {14'd0, increment_q[k][0]}) | (carry_q[k][14:0] & {14'd0, increment_q[k][0]}), 1'b0};

    trellis_adder #(
      .WIDTH (16)
    ) u_add (
      .a        (merged_sum),
      .b        (merged_carry),
      .carry_in (increment_q[k][1]),
      .sum      (seed_feedback[k])
    );
  end

endmodule
