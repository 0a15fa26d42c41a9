// Path metrics of the next states

module trellis_metric #(
  parameter int STATES = 4
) (
  input  logic                      clk_error,
  input  logic [7:0][17:0]          best_metric,
  input  logic [27:0]               symbol_less,
  input  logic                      first,
  output logic [STATES-1:0][17:0]   path_metric
);

  localparam int SYMBOLS = 8 / STATES;

  // Number the 28 pairs of symbols
  function automatic int pair(int lower, int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  logic [STATES-1:0][17:0] metric_next;

  // Take for each next state the least metric of its symbols t + k * STATES,
  // which is its least candidate. This runs a cycle after the compare-select,
  // on the symbol comparisons of the soft values, so the select drives no
  // metric multiplexer.
  for (genvar t = 0; t < STATES; t++) begin : next_state
    logic [SYMBOLS-1:0] winner;
    logic [17:0]        least;

    for (genvar k = 0; k < SYMBOLS; k++) begin : symbol
      logic [SYMBOLS-1:0] beats;

      for (genvar n = 0; n < SYMBOLS; n++) begin : rival
        if (n < k) begin : lower
          assign beats[n] = symbol_less[pair(t + n * STATES, t + k * STATES)];
        end else if (n > k) begin : upper
          assign beats[n] = !symbol_less[pair(t + k * STATES, t + n * STATES)];
        end else begin : self
          assign beats[n] = 1'b1;
        end
      end

      assign winner[k] = &beats;
    end

    always_comb begin
      least = 18'd0;
      for (int k = 0; k < SYMBOLS; k++) begin
        least = least | ({18{winner[k]}} & best_metric[t + k * STATES]);
      end
    end

    // Start every path metric at 0 in a half's first stage
    assign metric_next[t] = first ? 18'd0 : least;
  end

  always_ff @(posedge clk_error) begin
    path_metric <= metric_next;
  end

endmodule
