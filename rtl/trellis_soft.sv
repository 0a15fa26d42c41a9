// Soft value formation

module trellis_soft (
  input  logic               clk_compare,
  input  logic               clk_difference,
  input  logic [7:0][17:0]   best_metric,
  input  logic [3:0]         shift,
  output logic [27:0]        symbol_less,
  output logic [14:0]        soft_word
);

  // Symbols whose bit d2, d1 or d0 is 1 under the Gray mapping, a byte each
  localparam logic [23:0] ONE_SYMBOLS = 24'h3387e1;

  // Number the 28 pairs of symbols
  function automatic int pair(int lower, int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  // Find the m-th symbol, in increasing order, whose bit b has value v
  function automatic int member(int b, int v, int m);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int p = 0; p < 8; p++) begin
      if (ONE_SYMBOLS[8 * b + p] == 1'(v)) begin
        if (count == m) begin
          found = p;
        end
        count++;
      end
    end
    return found;
  endfunction

  logic [2:0][1:0][3:0]  winner;
  logic [2:0][1:0][3:0]  winner_q;
  logic [2:0][17:0]      difference;
  logic [2:0][17:0]      difference_q;

  // Compare the symbol metrics pairwise
  for (genvar lower = 0; lower < 8; lower++) begin : compare
    for (genvar upper = lower + 1; upper < 8; upper++) begin : against
      trellis_less #(
        .WIDTH (18)
      ) u_less (
        .a    (best_metric[upper]),
        .b    (best_metric[lower]),
        .less (symbol_less[pair(lower, upper)])
      );
    end
  end

  // Find the least symbol with each bit at 0 and at 1
  for (genvar b = 0; b < 3; b++) begin : soft_bit
    for (genvar v = 0; v < 2; v++) begin : side
      for (genvar m = 0; m < 4; m++) begin : candidate
        logic [3:0] beats;

        for (genvar n = 0; n < 4; n++) begin : rival
          if (n < m) begin : lower
            assign beats[n] = symbol_less[pair(member(b, v, n), member(b, v, m))];
          end else if (n > m) begin : upper
            assign beats[n] = !symbol_less[pair(member(b, v, m), member(b, v, n))];
          end else begin : self
            assign beats[n] = 1'b1;
          end
        end

        assign winner[b][v][m] = &beats;
      end
    end
  end

  always_ff @(posedge clk_compare) begin
    winner_q <= winner;
  end

  // Subtract the two least metrics, so a positive value favours bit 0
  for (genvar b = 0; b < 3; b++) begin : soft_difference
    logic [1:0][3:0][17:0] masked;
    logic [1:0][17:0]      least;

    for (genvar v = 0; v < 2; v++) begin : side
      for (genvar m = 0; m < 4; m++) begin : candidate
        assign masked[v][m] = {18{winner_q[b][v][m]}} & best_metric[member(b, v, m)];
      end

      assign least[v] = masked[v][0] | masked[v][1] | masked[v][2] | masked[v][3];
    end

    trellis_adder #(
      .WIDTH (18)
    ) u_subtract (
      .a        (least[1]),
      .b        (~least[0]),
      .carry_in (1'b1),
      .sum      (difference[b])
    );
  end

  always_ff @(posedge clk_difference) begin
    difference_q <= difference;
  end

  // Quantize each soft value
  for (genvar b = 0; b < 3; b++) begin : quantize
    trellis_soft_quant u_quant (
      .difference (difference_q[b]),
      .shift      (shift),
      .value      (soft_word[5 * b +: 5])
    );
  end

endmodule
