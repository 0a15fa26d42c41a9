// Spatial whitening unit

module whitener
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [1:0]       start_raw_slot,
  input  logic [2:0]       start_est_slot,
  input  logic             start_bank,
  output logic             idle,

  output logic             raw_release,
  output logic [1:0]       raw_release_slot,
  output logic             est_release,
  output logic [2:0]       est_release_slot,

  output logic [3:0]       raw_read,
  output logic [7:0]       raw_address,
  input  logic [3:0][47:0] raw_read_data,

  input  logic [1:0]       queue_write,
  output logic [1:0]       queue_read,
  output logic [5:0]       queue_address,
  input  logic [1:0][63:0] queue_read_data,

  input  logic [1:0]       table_free,
  output logic             table_loaded,
  output logic             table_loaded_half,
  output logic             tbl_we,
  output logic             tbl_bank,
  output logic [4:0]       tbl_addr,
  output logic [27:0]      tbl_data,

  input  logic             white_read,
  input  logic             white_read_bank,
  output logic [3:0]       white_write,
  output logic [3:0][7:0]  white_address,
  output logic [3:0][27:0] white_write_data,
  output logic             stage_written,
  output logic             stage_written_bank,

  output logic [1:0][23:0] seeds,
  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    TABLE_WAIT,
    TABLE,
    SAMPLES
  } state_t;

  typedef enum logic [2:0] {
    OP_ROW0,
    OP_ROW1,
    OP_SEEDS,
    OP_TAP,
    OP_SAMPLE
  } operation_t;

  typedef struct packed {
    logic       valid;
    operation_t operation;
    logic       antenna;
    logic       half;
    logic [5:0] index;
    logic       bank;
    logic [1:0] raw_slot;
    logic       queue_macro;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic       antenna;
    logic       half;
    logic [2:0] tap;
  } entry_t;

  localparam logic signed [15:0] ROTATION = 16'sd23170;

  state_t     state;
  logic       half;
  logic [1:0] header_word;
  logic [2:0] tap;
  logic       antenna;
  logic       phase;
  logic [5:0] stage;
  logic [1:0] raw_slot;
  logic [2:0] est_slot;
  logic       bank;

  logic       grant;
  logic       issue_read;
  logic [3:0] word;
  token_t     issue;

  // Let the estimate receiver's write win the queue macro
  // The receiver's ready assumes that its held word is stored at once, so a read that meets its write is retried.
  assign grant = !queue_write[est_slot[2]];
  assign idle = (state == IDLE);

  // Choose the next operation
  always_comb begin
    issue = '0;
    issue.antenna = antenna;
    issue.half = half;
    issue.bank = bank;
    issue.raw_slot = raw_slot;
    issue.queue_macro = est_slot[2];
    issue_read = 1'b0;
    word = 4'd0;

    case (state)
      HEADER: begin
        issue_read = grant;
        issue.valid = grant;
        case (header_word)
          2'd0: begin
            issue.operation = OP_ROW0;
            word = 4'd11;
          end
          2'd1: begin
            issue.operation = OP_ROW1;
            word = 4'd12;
          end
          default: begin
            issue.operation = OP_SEEDS;
            word = 4'd0;
          end
        endcase
      end

      // Issue taps on even cycles only, so that a g's plain and rotated entries never meet in the table register
      TABLE: begin
        issue.operation = OP_TAP;
        issue.index = 6'(tap);
        word = half ? 4'd6 + 4'(tap) : 4'd1 + 4'(tap);
        if (!phase) begin
          issue_read = !antenna && grant;
          issue.valid = antenna || grant;
        end
      end

      SAMPLES: begin
        issue.operation = OP_SAMPLE;
        issue.index = stage;
        issue.valid = 1'b1;
      end

      IDLE, TABLE_WAIT: begin
      end
    endcase
  end

  // Read the estimate queue and the raw store
  assign queue_read[0] = issue_read && !est_slot[2];
  assign queue_read[1] = issue_read && est_slot[2];
  assign queue_address = {est_slot[1:0], word};

  for (genvar s = 0; s < 4; s++) begin : g_raw_read
    assign raw_read[s] = (state == SAMPLES) && !antenna && (raw_slot == 2'(s));
  end

  assign raw_address = half ? 8'd87 + 8'(stage) : 8'd64 - 8'(stage);

  // Step through header, tables and samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      header_word <= '0;
      tap <= '0;
      antenna <= 1'b0;
      phase <= 1'b0;
      raw_release <= 1'b0;
      est_release <= 1'b0;
    end else begin
      raw_release <= 1'b0;
      est_release <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            half <= 1'b0;
            header_word <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (grant) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd2) begin
              state <= TABLE_WAIT;
            end
          end
        end

        TABLE_WAIT: begin
          if (table_free[half]) begin
            tap <= '0;
            antenna <= 1'b0;
            phase <= 1'b0;
            state <= TABLE;
          end
        end

        TABLE: begin
          phase <= !phase;
          if (!phase) begin
            if (!antenna) begin
              if (grant) begin
                antenna <= 1'b1;
                est_release <= half && (tap == 3'd4);
              end
            end else begin
              antenna <= 1'b0;
              tap <= tap + 3'd1;
              if (tap == 3'd4) begin
                state <= SAMPLES;
              end
            end
          end
        end

        SAMPLES: begin
          antenna <= !antenna;
          if (antenna) begin
            if (stage == 6'(HALF_STAGES - 1)) begin
              if (half) begin
                raw_release <= 1'b1;
                state <= IDLE;
              end else begin
                half <= 1'b1;
                state <= TABLE_WAIT;
              end
            end
          end
        end
      endcase
    end
  end

  // Take the pair's slots and bank at its start
  logic start_load;
  logic start_clk;

  assign start_load = (state == IDLE) && start;

  // Keep the gate open in reset, so that the bank also takes its reset at a clock edge
  // A simulation whose synchronized reset starts low sees no reset edge, and without a clock the
  // bank would keep its power-up value there. The other gated banks of this module with a reset do the same.
  clock_gate u_gate_start (
    .clk       (clk),
    .enable    (start_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_slot <= '0;
      est_slot <= '0;
      bank <= 1'b0;
    end else begin
      raw_slot <= start_raw_slot;
      est_slot <= start_est_slot;
      bank <= start_bank;
    end
  end

  assign raw_release_slot = raw_slot;
  assign est_release_slot = est_slot;

  // Count the samples of a half, from 0 once its taps are done
  logic stage_load;
  logic stage_clk;

  assign stage_load = ((state == TABLE) && !phase && antenna && (tap == 3'd4)) || ((state == SAMPLES) && antenna);

  clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (stage_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (state == TABLE) begin
      stage <= '0;
    end else begin
      stage <= stage + 6'd1;
    end
  end

  // Capture the macro outputs with no logic in front
  logic [3:0][47:0] raw_capture;
  logic [1:0][63:0] queue_capture;

  always_ff @(posedge clk) begin
    raw_capture <= raw_read_data;
    queue_capture <= queue_read_data;
  end

  // Follow each operation to the cycle its word is captured
  token_t fetched;
  token_t captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      captured <= '0;
    end else begin
      fetched <= issue;
      captured <= fetched;
    end
  end

  logic [47:0] raw_word;
  logic [63:0] queue_word;

  assign raw_word = raw_capture[captured.raw_slot];
  assign queue_word = queue_capture[captured.queue_macro];

  // Load the whitening rows and seeds through clock gates
  logic [1:0]        row_load;
  logic [1:0]        row_clk;
  logic [1:0]        seed_load;
  logic [1:0]        seed_clk;
  logic [1:0][63:0]  rows;

  assign row_load[0] = captured.valid && (captured.operation == OP_ROW0);
  assign row_load[1] = captured.valid && (captured.operation == OP_ROW1);

  for (genvar r = 0; r < 2; r++) begin : g_row
    clock_gate u_gate_row (
      .clk       (clk),
      .enable    (row_load[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[r])
    );

    logic [63:0] row;

    always_ff @(posedge row_clk[r]) begin
      row <= queue_word;
    end

    assign rows[r] = row;
  end

  for (genvar b = 0; b < 2; b++) begin : g_seed
    assign seed_load[b] = captured.valid && (captured.operation == OP_SEEDS) && (captured.bank == 1'(b));

    clock_gate u_gate_seed (
      .clk       (clk),
      .enable    (seed_load[b]),
      .scan_en   (scan_en),
      .gated_clk (seed_clk[b])
    );

    logic [23:0] seed;

    always_ff @(posedge seed_clk[b]) begin
      seed <= queue_word[23:0];
    end

    assign seeds[b] = seed;
  end

  // Select the operands and Booth-encode the samples or taps
  logic [63:0]          operand;
  logic [3:0][7:0][2:0] digit_next;
  logic [63:0]          multiplicand_next;

  for (genvar part = 0; part < 4; part++) begin : g_operand
    assign operand[16*part +: 16] = (captured.operation == OP_TAP) ? queue_word[16*part +: 16] : {{4{raw_word[12*part+11]}}, raw_word[12*part +: 12]};

    for (genvar j = 0; j < 8; j++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high = operand[16*part + 2*j + 1];
      assign middle = operand[16*part + 2*j];
      if (j == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = operand[16*part + 2*j - 1];
      end

      assign digit_next[part][j][0] = middle ^ low;
      assign digit_next[part][j][1] = (high && !middle && !low) || (!high && middle && low);
      assign digit_next[part][j][2] = high;
    end
  end

  assign multiplicand_next = captured.antenna ? rows[1] : rows[0];

  logic [3:0][15:0]     multiplicand;
  logic [3:0][7:0][2:0] digit;
  token_t               operated;

  always_ff @(posedge clk) begin
    multiplicand <= multiplicand_next;
    digit <= digit_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operated <= '0;
    end else begin
      operated <= captured;
    end
  end

  // Sum the real and imaginary products in carry-save form
  logic [3:0][7:0][2:0] real_digit;
  logic [3:0][7:0][2:0] imag_digit;
  logic [2:0][33:0]     real_rows_next;
  logic [2:0][33:0]     imag_rows_next;
  logic                 round_tap;

  assign real_digit = digit;
  assign imag_digit = {digit[2], digit[3], digit[0], digit[1]};
  assign round_tap = (operated.operation == OP_TAP);

  product_sum u_real (
    .multiplicand (multiplicand),
    .digit        (real_digit),
    .subtract     (4'b1010),
    .round_tap    (round_tap),
    .rows         (real_rows_next)
  );

  product_sum u_imag (
    .multiplicand (multiplicand),
    .digit        (imag_digit),
    .subtract     (4'b0000),
    .round_tap    (round_tap),
    .rows         (imag_rows_next)
  );

  logic [2:0][33:0] real_rows;
  logic [2:0][33:0] imag_rows;
  token_t           multiplied;

  always_ff @(posedge clk) begin
    real_rows <= real_rows_next;
    imag_rows <= imag_rows_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplied <= '0;
    end else begin
      multiplied <= operated;
    end
  end

  // Reduce the three rows to two, then resolve, round and saturate to z or g
  // The multiply-add's last carry-save level sits here, because the multiply-add missed the period by 0.11 ns on
  // the routed top, while this stage had 0.66 ns to spare.
  logic [1:0][2:0][33:0] rows_out;
  logic [1:0][33:0]      total_next;
  logic [1:0][17:0]      limited;
  logic                  tap_result;

  assign rows_out[0] = real_rows;
  assign rows_out[1] = imag_rows;

  for (genvar part = 0; part < 2; part++) begin : g_resolve
    logic [33:0] sum;
    logic [33:0] carry;

    assign sum = rows_out[part][0] ^ rows_out[part][1] ^ rows_out[part][2];
    assign carry = ((rows_out[part][0] & rows_out[part][1]) | (rows_out[part][0] & rows_out[part][2]) |
                    (rows_out[part][1] & rows_out[part][2])) << 1;
    assign total_next[part] = sum + carry;
  end
  assign tap_result = (multiplied.operation == OP_TAP);

  for (genvar part = 0; part < 2; part++) begin : g_limit
    logic signed [20:0] sample_value;
    logic signed [19:0] tap_value;

    assign sample_value = total_next[part][33:13];
    assign tap_value = total_next[part][33:14];

    always_comb begin
      if (tap_result) begin
        if (tap_value > 20'sd131071) begin
          limited[part] = 18'sd131071;
        end else if (tap_value < -20'sd131072) begin
          limited[part] = -18'sd131072;
        end else begin
          limited[part] = tap_value[17:0];
        end
      end else begin
        if (sample_value > 21'sd8191) begin
          limited[part] = 18'sd8191;
        end else if (sample_value < -21'sd8192) begin
          limited[part] = -18'sd8192;
        end else begin
          limited[part] = 18'(sample_value);
        end
      end
    end
  end

  logic signed [17:0] result_real;
  logic signed [17:0] result_imag;
  token_t             result;

  always_ff @(posedge clk) begin
    result_real <= limited[0];
    result_imag <= limited[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= multiplied;
    end
  end

  // Write whitened samples, holding one write that a trellis read displaced
  // Trellis reads come at least three cycles apart and the antennas alternate, so the held write always goes out
  // in the next cycle, beside the other antenna's.
  logic       sample_valid;
  logic       sample_blocked;
  logic [1:0] sample_macro;
  logic [7:0] sample_address;
  logic [27:0] sample_data;

  logic        held_valid;
  logic [1:0]  held_macro;
  logic [7:0]  held_address;
  logic [27:0] held_data;
  logic        held_load;
  logic        held_clk;

  assign sample_valid = result.valid && (result.operation == OP_SAMPLE);
  assign sample_blocked = white_read && (white_read_bank == result.bank);
  assign sample_macro = {result.bank, result.antenna};
  assign sample_address = result.half ? 8'(HALF_STAGES) + 8'(result.index) : 8'(result.index);
  assign sample_data = {result_imag[13:0], result_real[13:0]};

  for (genvar m = 0; m < 4; m++) begin : g_white
    logic held_here;
    logic sample_here;

    assign held_here = held_valid && (held_macro == 2'(m));
    assign sample_here = sample_valid && !sample_blocked && (sample_macro == 2'(m));
    assign white_write[m] = held_here || sample_here;
    assign white_address[m] = held_here ? held_address : sample_address;
    assign white_write_data[m] = held_here ? held_data : sample_data;
  end

  assign held_load = sample_valid && sample_blocked;

  clock_gate u_gate_held (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_macro <= sample_macro;
    held_address <= sample_address;
    held_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sample_valid && sample_blocked;
    end
  end

  // Report a stage once its second antenna is written
  assign stage_written = (held_valid && held_macro[0]) || (sample_valid && !sample_blocked && result.antenna);
  assign stage_written_bank = (held_valid && held_macro[0]) ? held_macro[1] : result.bank;

  // Round and clip the unrotated table entry
  logic               tap_valid;
  logic [1:0][20:0]   quarter;
  logic [1:0][13:0]   straight;

  assign tap_valid = result.valid && (result.operation == OP_TAP);
  assign quarter[0] = 21'((21'(result_real) + 21'sd2) >>> 2);
  assign quarter[1] = 21'((21'(result_imag) + 21'sd2) >>> 2);

  for (genvar part = 0; part < 2; part++) begin : g_straight
    always_comb begin
      if (signed'(quarter[part]) > 21'sd8191) begin
        straight[part] = 14'sd8191;
      end else if (signed'(quarter[part]) < -21'sd8191) begin
        straight[part] = -14'sd8191;
      end else begin
        straight[part] = quarter[part][13:0];
      end
    end
  end

  logic signed [18:0] rotation_operand;
  logic signed [18:0] total;
  entry_t             rotation_1;
  entry_t             rotation_2;
  entry_t             rotation_3;

  // Feed the multiplier gI - gQ, then gI + gQ a cycle later
  logic operand_load;
  logic operand_clk;
  logic total_clk;

  assign operand_load = tap_valid || rotation_1.valid;

  clock_gate u_gate_rotation_operand (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    rotation_operand <= tap_valid ? 19'(result_real) - 19'(result_imag) : total;
  end

  clock_gate u_gate_total (
    .clk       (clk),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= 19'(result_real) + 19'(result_imag);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_1 <= '0;
      rotation_2 <= '0;
      rotation_3 <= '0;
    end else begin
      rotation_1.valid <= tap_valid;
      rotation_1.antenna <= result.antenna;
      rotation_1.half <= result.half;
      rotation_1.tap <= result.index[2:0];
      rotation_2 <= rotation_1;
      rotation_3 <= rotation_2;
    end
  end

  // Multiply by 23170 for the eighth-turn entry, real part first
  logic signed [33:0] rotation_product;
  logic signed [20:0] rotation_rounded;
  logic [13:0]        rotation_limited;
  logic [13:0]        rotated_real;

  always_ff @(posedge clk) begin
    rotation_product <= 34'(rotation_operand) * 34'(ROTATION);
  end

  assign rotation_rounded = 21'((rotation_product + 34'sd65536) >>> 17);

  always_comb begin
    if (rotation_rounded > 21'sd8191) begin
      rotation_limited = 14'sd8191;
    end else if (rotation_rounded < -21'sd8191) begin
      rotation_limited = -14'sd8191;
    end else begin
      rotation_limited = rotation_rounded[13:0];
    end
  end

  // Hold the real part until the imaginary part is formed
  logic rotated_clk;

  clock_gate u_gate_rotated_real (
    .clk       (clk),
    .enable    (rotation_2.valid),
    .scan_en   (scan_en),
    .gated_clk (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_real <= rotation_limited;
  end

  // Send table entries to the partition
  logic entry_load;
  logic entry_clk;

  assign entry_load = tap_valid || rotation_3.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
      table_loaded <= 1'b0;
      table_loaded_half <= 1'b0;
    end else begin
      tbl_we <= entry_load;
      table_loaded <= rotation_3.valid && rotation_3.antenna && (rotation_3.tap == 3'd4);
      table_loaded_half <= rotation_3.half;
    end
  end

  clock_gate u_gate_table_entry (
    .clk       (clk),
    .enable    (entry_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_bank <= 1'b0;
      tbl_addr <= '0;
      tbl_data <= '0;
    end else if (tap_valid) begin
      tbl_bank <= result.half;
      tbl_addr <= 5'(result.antenna ? 5'd10 : 5'd0) + 5'({result.index[2:0], 1'b0});
      tbl_data <= {straight[1], straight[0]};
    end else begin
      tbl_bank <= rotation_3.half;
      tbl_addr <= 5'(rotation_3.antenna ? 5'd10 : 5'd0) + 5'({rotation_3.tap, 1'b1});
      tbl_data <= {rotation_limited, rotated_real};
    end
  end

  assign busy = (state != IDLE) || fetched.valid || captured.valid || operated.valid || multiplied.valid || result.valid || held_valid || rotation_1.valid || rotation_2.valid || rotation_3.valid;

endmodule
