// Booth product sum

module product_sum (
  input  logic [3:0][15:0]     multiplicand,
  input  logic [3:0][7:0][2:0] digit,
  input  logic [3:0]           subtract,
  input  logic                 round_tap,
  output logic [2:0][33:0]     rows
);

  localparam int WIDTH = 34;
  localparam int ROWS = 36;
  localparam int LEVELS = 7;

  // Remove the sign extension of all 32 rows with one constant
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(64'sd4 * 64'sh0000_0000_5555_0000));

  function automatic int level_rows(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];
  logic [3:0][7:0]  negative;

  // Form the partial products
  for (genvar p = 0; p < 4; p++) begin : g_product
    for (genvar j = 0; j < 8; j++) begin : g_digit
      logic [16:0] selected;
      logic [16:0] row;
      logic [WIDTH-1:0] carry_in;

      assign negative[p][j] = digit[p][j][2] ^ subtract[p];
      assign selected = digit[p][j][0] ? {multiplicand[p][15], multiplicand[p]} : digit[p][j][1] ? {multiplicand[p], 1'b0} : 17'd0;
      assign row = selected ^ {17{negative[p][j]}};

      // Put the previous row's negation bit into the two free low bits
      if (j == 0) begin : g_first
        assign carry_in = '0;
      end else begin : g_next
        assign carry_in = WIDTH'(negative[p][j-1]) << (2 * j - 2);
      end

      assign tree[0][8*p+j] = (WIDTH'({~row[16], row[15:0]}) << (2 * j)) | carry_in;
    end
  end

  // Add the offset, the rounding half and the last negation bits
  assign tree[0][32] = SIGN_OFFSET | (round_tap ? WIDTH'(1 << 13) : WIDTH'(1 << 12)) | (WIDTH'(negative[0][7]) << 14);
  assign tree[0][33] = WIDTH'(negative[1][7]) << 14;
  assign tree[0][34] = WIDTH'(negative[2][7]) << 14;
  assign tree[0][35] = WIDTH'(negative[3][7]) << 14;

  // Reduce three rows to two at every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = level_rows(l);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = level_rows(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign tree[l+1][2*g] = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 2 * GROUPS; r < OUT_ROWS; r++) begin : g_pass
      assign tree[l+1][r] = tree[l][r + GROUPS];
    end

    for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  // Leave the last three rows to the next stage, which adds them
  assign rows[0] = tree[LEVELS][0];
  assign rows[1] = tree[LEVELS][1];
  assign rows[2] = tree[LEVELS][2];

endmodule
