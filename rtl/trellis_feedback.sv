// Feedback of taps 2 to 4

module trellis_feedback (
  input  logic                 clk_feedback,
  input  logic                 rst_sync_n,
  input  logic [8:0]           survivor,
  input  logic [19:0][27:0]    entries,
  output logic [3:0][15:0]     partial_feedback
);

  logic [3:0][2:0][15:0] term;
  logic [3:0][2:0]       increment;
  logic [3:0][15:0]      partial_next;

  // Look up taps 2 to 4 for the three newest symbols, negated by a half turn
  for (genvar i = 2; i <= 4; i++) begin : tap
    for (genvar a = 0; a < 2; a++) begin : antenna
      logic [13:0] real_term;
      logic [13:0] imag_term;

      trellis_rotate u_rotate (
        .entry_even (entries[10 * a + 2 * i]),
        .entry_odd  (entries[10 * a + 2 * i + 1]),
        .symbol     (survivor[3 * (i - 2) +: 3] ^ 3'b100),
        .real_term  (real_term),
        .imag_term  (imag_term),
        .real_carry (increment[2 * a][i - 2]),
        .imag_carry (increment[2 * a + 1][i - 2])
      );

      assign term[2 * a][i - 2] = 16'(signed'(real_term));
      assign term[2 * a + 1][i - 2] = 16'(signed'(imag_term));
    end
  end

  // Sum the three terms and their increments
  for (genvar k = 0; k < 4; k++) begin : part
    logic [15:0] sum_row;
    logic [15:0] carry_row;

    trellis_compress #(
      .WIDTH (16)
    ) u_compress (
      .a           (term[k][0]),
      .b           (term[k][1]),
      .c           (term[k][2]),
      .d           (16'd0),
      .transfer_in (increment[k][0]),
      .carry_in    (increment[k][1]),
      .sum         (sum_row),
      .carry       (carry_row)
    );

    trellis_adder #(
      .WIDTH (16)
    ) u_add (
      .a        (sum_row),
      .b        (carry_row),
      .carry_in (increment[k][2]),
      .sum      (partial_next[k])
    );
  end

  // Reset the sums, although the first seed load masks them, because the mapped selection logic rejoins each sum
  // with its own complement and a four-state gate simulation then carries the unknown start value into every metric.
  always_ff @(posedge clk_feedback or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      partial_feedback <= '0;
    end else begin
      partial_feedback <= partial_next;
    end
  end

endmodule
