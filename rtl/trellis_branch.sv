// Branch metric of one branch

module trellis_branch (
  input  logic                clk_error,
  input  logic                clk_metric,
  input  logic [3:0][14:0]    residual,
  input  logic [3:0][15:0]    feedback,
  input  logic [17:0]         path_metric,
  output logic [17:0]         candidate
);

  logic [3:0][7:0]   error;
  logic [3:0][7:0]   error_q;
  logic [15:0][17:0] row;
  logic [7:0][17:0]  first_rows;
  logic [3:0][17:0]  second_rows;
  logic [1:0][17:0]  third_rows;
  logic [17:0]       sum_row;
  logic [17:0]       carry_row;
  logic [17:0]       candidate_next;

  // Add the state's feedback to the residual and clip to 8 bits
  for (genvar k = 0; k < 4; k++) begin : part
    logic [16:0] difference;
    logic [13:0] scaled;
    logic        above;
    logic        below;

    trellis_adder #(
      .WIDTH (17)
    ) u_error (
      .a        (17'(signed'(residual[k]))),
      .b        (17'(signed'(feedback[k]))),
      .carry_in (1'b0),
      .sum      (difference)
    );

    assign scaled = difference[16:3];
    assign above = !scaled[13] && (scaled[12:7] != 6'd0);
    assign below = scaled[13] && !((scaled[12:7] == 6'h3f) && (scaled[6:0] != 7'd0));
    assign error[k] = above ? 8'h7f : below ? 8'h81 : scaled[7:0];
  end

  always_ff @(posedge clk_error) begin
    error_q <= error;
  end

  // Lay out the partial products of each square in four rows. The low seven
  // bits square directly, each diagonal bit merged with the cross term just
  // above it. The sign bit adds 2^14 less 2^8 times the low bits, which is
  // kept as inverted bits less the constant 2^15 - 2^8 per part. The four
  // constants add up to 2^17 + 2^10 modulo 2^18, set in the last row.
  for (genvar k = 0; k < 4; k++) begin : square
    logic [6:0] low;
    logic       sign;
    logic [6:0] inverted;

    assign low = error_q[k][6:0];
    assign sign = error_q[k][7];
    assign inverted = ~(low & {7{sign}});

    assign row[4 * k] = {3'b000, sign, low[6] & low[5], low[6] & ~low[5], low[5] & low[4], low[5] & ~low[4], low[4] & low[3], low[4] & ~low[3], low[3] & low[2], low[3] & ~low[2], low[2] & low[1], low[2] & ~low[1], low[1] & low[0], low[1] & ~low[0], 1'b0, low[0]};
    assign row[4 * k + 1] = {3'b000, inverted[6:4], low[4] & low[6], low[3] & low[6], low[2] & low[6], low[1] & low[6], low[0] & low[6], low[0] & low[5], low[0] & low[4], low[0] & low[3], low[0] & low[2], 3'b000};
    assign row[4 * k + 2] = {6'b000000, inverted[3:2], low[3] & low[5], low[2] & low[5], low[1] & low[5], low[1] & low[4], low[1] & low[3], 5'b00000};
    assign row[4 * k + 3] = {1'(k == 3), 6'b000000, 1'(k == 3), inverted[1:0], low[2] & low[4], 7'b0000000};
  end

  // Reduce the sixteen rows to two
  for (genvar g = 0; g < 4; g++) begin : first_level
    trellis_compress #(
      .WIDTH (18)
    ) u_compress (
      .a           (row[4 * g]),
      .b           (row[4 * g + 1]),
      .c           (row[4 * g + 2]),
      .d           (row[4 * g + 3]),
      .transfer_in (1'b0),
      .carry_in    (1'b0),
      .sum         (first_rows[2 * g]),
      .carry       (first_rows[2 * g + 1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : second_level
    trellis_compress #(
      .WIDTH (18)
    ) u_compress (
      .a           (first_rows[4 * g]),
      .b           (first_rows[4 * g + 1]),
      .c           (first_rows[4 * g + 2]),
      .d           (first_rows[4 * g + 3]),
      .transfer_in (1'b0),
      .carry_in    (1'b0),
      .sum         (second_rows[2 * g]),
      .carry       (second_rows[2 * g + 1])
    );
  end

  trellis_compress #(
    .WIDTH (18)
  ) u_third_level (
    .a           (second_rows[0]),
    .b           (second_rows[1]),
    .c           (second_rows[2]),
    .d           (second_rows[3]),
    .transfer_in (1'b0),
    .carry_in    (1'b0),
    .sum         (third_rows[0]),
    .carry       (third_rows[1])
  );

  // Add the path metric of the state, modulo 2^18
  assign sum_row = third_rows[0] ^ third_rows[1] ^ path_metric;
  assign carry_row = {(third_rows[0][16:0] & third_rows[1][16:0]) | (third_rows[0][16:0] & path_metric[16:0]) | (third_rows[1][16:0] & path_metric[16:0]), 1'b0};

  trellis_adder #(
    .WIDTH (18)
  ) u_candidate (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (candidate_next)
  );

  always_ff @(posedge clk_metric) begin
    candidate <= candidate_next;
  end

endmodule
