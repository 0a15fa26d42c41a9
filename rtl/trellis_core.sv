// Trellis engine partition

module trellis_core (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        tbl_we,
  input  logic        tbl_bank,
  input  logic [4:0]  tbl_addr,
  input  logic [27:0] tbl_data,
  input  logic        stg_valid,
  input  logic        stg_first,
  input  logic        stg_bank,
  input  logic [11:0] stg_seed,
  input  logic [3:0]  stg_shift,
  input  logic [55:0] stg_z,
  output logic        sv_valid,
  output logic [14:0] sv_data
);

  localparam int STATES = eq_pkg::NUM_STATES;
  localparam int SYMBOLS = 8 / STATES;

  // Cycles from stg_valid at the port to its sv_valid at the port
  localparam int SOFT_LATENCY = 9;

  // Cycles of a stage after its strobe is registered
  localparam int START = 0;
  localparam int PREPARE = 1;
  localparam int ERROR = 2;
  localparam int METRIC = 3;
  localparam int SELECT = 4;
  localparam int COMPARE = 5;
  localparam int DIFFERENCE = 6;
  localparam int QUANTIZE = 7;

  logic        table_write;
  logic        table_bank_q;
  logic [4:0]  table_address_q;
  logic [27:0] table_data_q;
  logic        first_q;
  logic        bank_q;
  logic [11:0] seed_q;
  logic [3:0]  shift_q;
  logic [55:0] sample_q;
  logic        table_load;
  logic        seed_load;
  logic [3:0]  shift_error;
  logic [3:0]  shift_select;
  logic [14:0] soft_word;

  logic [SOFT_LATENCY-1:0] stage;

  logic clk_table_input;
  logic clk_stage_input;
  logic clk_table_load;
  logic clk_feedback;
  logic clk_residual;
  logic clk_error;
  logic clk_metric;
  logic clk_select;
  logic clk_best;
  logic clk_compare;
  logic clk_difference;
  logic clk_output;

  logic [19:0][27:0]                         selected_entries;
  logic [19:0][27:0]                         entries;
  logic [7:0][3:0][14:0]                     residual;
  logic [STATES-1:0][3:0][15:0]              partial_feedback;
  logic [STATES-1:0][3:0][15:0]              state_feedback;
  logic [STATES-1:0][17:0]                   path_metric;
  logic [STATES-1:0][8:0]                    survivor;
  logic [STATES-1:0][7:0][17:0]              branch_candidate;
  logic [STATES-1:0][7:0][17:0]              select_candidate;
  logic [STATES-1:0][SYMBOLS-1:0][17:0]      state_best;
  logic [7:0][17:0]                          best_metric;
  logic [27:0]                               symbol_less;
  logic [3:0][15:0]                          seed_feedback;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Register the table port
  clock_gate u_gate_table_input (
    .clk       (clk),
    .enable    (tbl_we),
    .scan_en   (scan_en),
    .gated_clk (clk_table_input)
  );

  always_ff @(posedge clk_table_input) begin
    table_bank_q <= tbl_bank;
    table_address_q <= tbl_addr;
    table_data_q <= tbl_data;
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= tbl_we;
    end
  end

  // Register the stage port, and hold it until the stage's last use
  clock_gate u_gate_stage_input (
    .clk       (clk),
    .enable    (stg_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_input)
  );

  always_ff @(posedge clk_stage_input) begin
    first_q <= stg_first;
    bank_q <= stg_bank;
    seed_q <= stg_seed;
    shift_q <= stg_shift;
    sample_q <= stg_z;
  end

  // Step each stage through its cycles, one bit per cycle
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[SOFT_LATENCY-2:0], stg_valid};
    end
  end

  assign sv_valid = stage[SOFT_LATENCY-1];

  // Copy the half's table in its first cycle and load the seeds in its
  // second. These may coincide with the metric and select cycles of the
  // previous half's last stage, and the seeds win. That stage's soft values
  // read only its candidates, which the seeds leave alone.
  assign table_load = stage[START] && first_q;
  assign seed_load = stage[PREPARE] && first_q;

  // Gate each pipeline register bank on its own cycles
  clock_gate u_gate_table_load (
    .clk       (clk),
    .enable    (table_load),
    .scan_en   (scan_en),
    .gated_clk (clk_table_load)
  );

  clock_gate u_gate_feedback (
    .clk       (clk),
    .enable    (stage[METRIC]),
    .scan_en   (scan_en),
    .gated_clk (clk_feedback)
  );

  clock_gate u_gate_residual (
    .clk       (clk),
    .enable    (stage[PREPARE]),
    .scan_en   (scan_en),
    .gated_clk (clk_residual)
  );

  clock_gate u_gate_error (
    .clk       (clk),
    .enable    (stage[ERROR]),
    .scan_en   (scan_en),
    .gated_clk (clk_error)
  );

  clock_gate u_gate_metric (
    .clk       (clk),
    .enable    (stage[METRIC]),
    .scan_en   (scan_en),
    .gated_clk (clk_metric)
  );

  clock_gate u_gate_select (
    .clk       (clk),
    .enable    (stage[SELECT] || seed_load),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  clock_gate u_gate_best (
    .clk       (clk),
    .enable    (stage[SELECT]),
    .scan_en   (scan_en),
    .gated_clk (clk_best)
  );

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (stage[COMPARE]),
    .scan_en   (scan_en),
    .gated_clk (clk_compare)
  );

  clock_gate u_gate_difference (
    .clk       (clk),
    .enable    (stage[DIFFERENCE]),
    .scan_en   (scan_en),
    .gated_clk (clk_difference)
  );

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (stage[QUANTIZE]),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  // Tap tables and the running half's copy
  trellis_tables u_tables (
    .clk           (clk),
    .clk_load      (clk_table_load),
    .scan_en       (scan_en),
    .write_enable  (table_write),
    .write_bank    (table_bank_q),
    .write_address (table_address_q),
    .write_data    (table_data_q),
    .read_bank     (bank_q),
    .selected      (selected_entries),
    .entries       (entries)
  );

  // Sample less tap 0 for every symbol
  trellis_residual u_residual (
    .clk_residual (clk_residual),
    .sample       (sample_q),
    .entries      (entries),
    .residual     (residual)
  );

  // Feedback of the older taps and branch metrics of every state
  for (genvar s = 0; s < STATES; s++) begin : state
    trellis_feedback u_feedback (
      .clk_feedback     (clk_feedback),
      .rst_sync_n       (rst_sync_n),
      .survivor         (survivor[s]),
      .entries          (entries),
      .partial_feedback (partial_feedback[s])
    );

    for (genvar p = 0; p < 8; p++) begin : symbol
      trellis_branch u_branch (
        .clk_error   (clk_error),
        .clk_metric  (clk_metric),
        .residual    (residual[p]),
        .feedback    (state_feedback[s]),
        .path_metric (path_metric[s]),
        .candidate   (branch_candidate[s][p])
      );
    end
  end

  // Compare-select for every next state
  for (genvar t = 0; t < STATES; t++) begin : next_state
    for (genvar j = 0; j < 8; j++) begin : candidate
      assign select_candidate[t][j] = branch_candidate[j / SYMBOLS][t + (j % SYMBOLS) * STATES];
    end

    trellis_acs #(
      .STATES     (STATES),
      .NEXT_STATE (t)
    ) u_acs (
      .clk_select       (clk_select),
      .clk_best         (clk_best),
      .candidate        (select_candidate[t]),
      .survivor         (survivor),
      .partial_feedback (partial_feedback),
      .entries          (entries),
      .seed             (seed_q[8:0]),
      .seed_feedback    (seed_feedback),
      .seed_load        (seed_load),
      .state_survivor   (survivor[t]),
      .state_feedback   (state_feedback[t]),
      .best_metric      (state_best[t])
    );
  end

  // Gather per symbol the least metrics
  for (genvar p = 0; p < 8; p++) begin : symbol_gather
    assign best_metric[p] = state_best[p % STATES][p / STATES];
  end

  // Form the feedback of the seeds, which every state loads, starting from
  // the selected bank while it is copied
  trellis_seed u_seed (
    .clk_load      (clk_table_load),
    .entries       (selected_entries),
    .seed          (seed_q),
    .seed_feedback (seed_feedback)
  );

  // Hold the shift until the quantizer
  always_ff @(posedge clk_error) begin
    shift_error <= shift_q;
  end

  always_ff @(posedge clk_best) begin
    shift_select <= shift_error;
  end

  // Soft values
  trellis_soft u_soft (
    .clk_compare    (clk_compare),
    .clk_difference (clk_difference),
    .best_metric    (best_metric),
    .shift          (shift_select),
    .symbol_less    (symbol_less),
    .soft_word      (soft_word)
  );

  // Path metrics for the next stage, from the least metrics of its symbols
  trellis_metric #(
    .STATES (STATES)
  ) u_metric (
    .clk_error   (clk_error),
    .best_metric (best_metric),
    .symbol_less (symbol_less),
    .first       (first_q),
    .path_metric (path_metric)
  );

  always_ff @(posedge clk_output) begin
    sv_data <= soft_word;
  end

endmodule
