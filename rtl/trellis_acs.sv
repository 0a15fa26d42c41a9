// Compare-select of one next state

module trellis_acs #(
  parameter int STATES = 4,
  parameter int NEXT_STATE = 0
) (
  input  logic                               clk_select,
  input  logic                               clk_best,
  input  logic [7:0][17:0]                   candidate,
  input  logic [STATES-1:0][8:0]             survivor,
  input  logic [STATES-1:0][3:0][15:0]       partial_feedback,
  input  logic [19:0][27:0]                  entries,
  input  logic [8:0]                         seed,
  input  logic [3:0][15:0]                   seed_feedback,
  input  logic                               seed_load,
  output logic [8:0]                         state_survivor,
  output logic [3:0][15:0]                   state_feedback,
  output logic [8/STATES-1:0][17:0]          best_metric
);

  localparam int SYMBOLS = 8 / STATES;

  // Number the 28 pairs of candidates
  function automatic int pair(int lower, int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  logic [27:0]           upper_less;
  logic [7:0]            winner;
  logic [7:0][3:0][15:0] feedback;
  logic [7:0][8:0]       extended;
  logic [8:0]            survivor_next;
  logic [3:0][15:0]      feedback_next;
  logic [SYMBOLS-1:0][17:0] best_next;

  // Compare every pair of candidates at once
  for (genvar lower = 0; lower < 8; lower++) begin : compare
    for (genvar upper = lower + 1; upper < 8; upper++) begin : against
      trellis_less #(
        .WIDTH (18)
      ) u_less (
        .a    (candidate[upper]),
        .b    (candidate[lower]),
        .less (upper_less[pair(lower, upper)])
      );
    end
  end

  // Pick the least candidate, the lowest index among equals
  for (genvar i = 0; i < 8; i++) begin : select
    logic [7:0] beats;

    for (genvar j = 0; j < 8; j++) begin : other
      if (j < i) begin : lower
        assign beats[j] = upper_less[pair(j, i)];
      end else if (j > i) begin : upper
        assign beats[j] = !upper_less[pair(i, j)];
      end else begin : self
        assign beats[j] = 1'b1;
      end
    end

    assign winner[i] = &beats;

    // Extend the source state's survivor by the candidate's symbol
    assign extended[i] = {survivor[i / SYMBOLS][5:0], 3'(NEXT_STATE + (i % SYMBOLS) * STATES)};
  end

  // Form the next stage's feedback for every candidate. Candidate j comes
  // from state j / SYMBOLS with symbol NEXT_STATE + (j % SYMBOLS) * STATES,
  // and tap 1 takes that symbol, negated by a half turn.
  for (genvar k = 0; k < SYMBOLS; k++) begin : symbol
    for (genvar a = 0; a < 2; a++) begin : antenna
      logic [13:0] real_term;
      logic [13:0] imag_term;
      logic        real_carry;
      logic        imag_carry;

      trellis_rotate u_rotate (
        .entry_even (entries[10 * a + 2]),
        .entry_odd  (entries[10 * a + 3]),
        .symbol     (3'(NEXT_STATE + k * STATES + 4)),
        .real_term  (real_term),
        .imag_term  (imag_term),
        .real_carry (real_carry),
        .imag_carry (imag_carry)
      );

      for (genvar s = 0; s < STATES; s++) begin : source
        trellis_adder #(
          .WIDTH (16)
        ) u_real (
          .a        (partial_feedback[s][2 * a]),
          .b        (16'(signed'(real_term))),
          .carry_in (real_carry),
          .sum      (feedback[s * SYMBOLS + k][2 * a])
        );

        trellis_adder #(
          .WIDTH (16)
        ) u_imag (
          .a        (partial_feedback[s][2 * a + 1]),
          .b        (16'(signed'(imag_term))),
          .carry_in (imag_carry),
          .sum      (feedback[s * SYMBOLS + k][2 * a + 1])
        );
      end
    end
  end

  // Multiplex the winner, or load the seeds at a half start
  always_comb begin
    survivor_next = seed_load ? seed : 9'd0;
    feedback_next = seed_load ? seed_feedback : 64'd0;
    for (int i = 0; i < 8; i++) begin
      survivor_next = survivor_next | ({9{winner[i]}} & extended[i] & {9{!seed_load}});
      feedback_next = feedback_next | ({64{winner[i]}} & feedback[i] & {64{!seed_load}});
    end
  end

  always_ff @(posedge clk_select) begin
    state_survivor <= survivor_next;
    state_feedback <= feedback_next;
  end

  // Keep the least candidate of each symbol for the soft values
  for (genvar k = 0; k < SYMBOLS; k++) begin : symbol_best
    logic [STATES-1:0] group_winner;
    logic [17:0]       group_least;

    for (genvar s = 0; s < STATES; s++) begin : member
      logic [STATES-1:0] beats;

      for (genvar r = 0; r < STATES; r++) begin : other
        if (r < s) begin : lower
          assign beats[r] = upper_less[pair(r * SYMBOLS + k, s * SYMBOLS + k)];
        end else if (r > s) begin : upper
          assign beats[r] = !upper_less[pair(s * SYMBOLS + k, r * SYMBOLS + k)];
        end else begin : self
          assign beats[r] = 1'b1;
        end
      end

      assign group_winner[s] = &beats;
    end

    always_comb begin
      group_least = 18'd0;
      for (int s = 0; s < STATES; s++) begin
        group_least = group_least | ({18{group_winner[s]}} & candidate[s * SYMBOLS + k]);
      end
    end

    assign best_next[k] = group_least;
  end

  always_ff @(posedge clk_best) begin
    best_metric <= best_next;
  end

endmodule
