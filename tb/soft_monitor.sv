// Decoder model and soft-value scoreboard

`timescale 1ns/1ps

module soft_monitor
  import tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              cycle,
  input  logic                     soft_valid,
  output logic                     soft_ready,
  input  logic [15:0]              soft_data,
  input  logic [15:0]              shift_mask,
  input  int                       burst_started,
  input  int                       burst_done,
  input  logic [LOG_SIZE-1:0]      burst_good,
  input  logic [LOG_SIZE-1:0][7:0] burst_case,
  input  int                       est_started,
  input  int                       est_done,
  input  logic [LOG_SIZE-1:0]      est_good,
  input  logic [LOG_SIZE-1:0][7:0] est_case
);

  typedef enum int {PAIR_OPEN, PAIR_GOOD, PAIR_ERASED} pair_kind_t;

  // Expected words for SOFT_SHIFT 0, 1 and 3. Bit 16 marks a word that the file did not fill.
  logic [16:0] expected [SHIFT_FILES][MAX_BURSTS * SOFT_WORDS];
  int bursts_loaded = 0;

  int ready_percent = 100;
  int stall_permille = 0;
  int stall_longest = 1;
  int stall = 0;
  int ready_period = 0;
  int unsigned random_state = 32'h9e37_79b9;

  // A single cycle of back-pressure that a test places
  bit hold_armed = 0;
  logic [31:0] hold_cycle = '0;
  int last_hold = -1;

  int pairs_out = 0;
  int word = 0;
  int good_count = 0;
  int erased_count = 0;
  int words_taken = 0;
  logic [15:0] candidates = '0;
  bit first_offered = 0;
  bit last_offered = 0;
  logic [15:0] pair_shift [LOG_SIZE];

  bit held = 0;
  logic [15:0] held_data = '0;

  logic [31:0] finish_cycle [HISTORY_SIZE];
  logic [31:0] last_offer_cycle [HISTORY_SIZE];

  initial begin
    soft_ready = 1'b0;
    for (int i = 0; i < LOG_SIZE; i++) pair_shift[i] = '0;
    for (int i = 0; i < HISTORY_SIZE; i++) begin
      finish_cycle[i] = '0;
      last_offer_cycle[i] = '0;
    end
    for (int s = 0; s < SHIFT_FILES; s++) begin
      for (int i = 0; i < MAX_BURSTS * SOFT_WORDS; i++) expected[s][i] = '0;
    end
  end

  // Load the expected words of one case set
  task automatic load(input string folder, input string prefix, input int bursts);
    int shifts[SHIFT_FILES] = '{0, 1, 3, 10};
    string path;
    logic [16:0] words [MAX_BURSTS * SOFT_WORDS];
    for (int s = 0; s < SHIFT_FILES; s++) begin
      path = $sformatf("%s/%s_s%0d.hex", folder, prefix, shifts[s]);
      for (int i = 0; i < MAX_BURSTS * SOFT_WORDS; i++) words[i] = {1'b1, 16'h0};
      $readmemh(path, words, 0, bursts * SOFT_WORDS - 1);

      // Check the burst layout
      for (int i = 0; i < bursts * SOFT_WORDS; i++) begin
        if (words[i][16]) fail($sformatf("%s holds fewer than %0d words", path, bursts * SOFT_WORDS));
        if (words[i][15] != (i % SOFT_WORDS == SOFT_WORDS - 1)) fail($sformatf("%s word %0d has bit 15 misplaced", path, i));
        expected[s][i] = words[i];
      end
    end
    bursts_loaded = bursts;
  endtask

  // Set the decoder's pace
  task automatic set_ready(input int percent, input int permille, input int longest);
    ready_percent = percent;
    stall_permille = permille;
    stall_longest = longest < 1 ? 1 : longest;
    stall = 0;
    ready_period = 0;
  endtask

  // Be ready only in cycles whose number is a multiple of period
  task automatic set_ready_period(input int period);
    ready_period = period;
    stall = 0;
  endtask

  // Forget every pair
  task automatic flush();
    pairs_out = 0;
    word = 0;
    good_count = 0;
    erased_count = 0;
    candidates = '0;
    first_offered = 0;
    last_offered = 0;
    held = 0;
    for (int i = 0; i < LOG_SIZE; i++) pair_shift[i] = '0;
    stall_model.reset();
  endtask

  function automatic pair_kind_t pair_kind(input int pair);
    bit burst_in = burst_done > pair;
    bit est_in = est_done > pair;
    if (burst_in && !burst_good[pair % LOG_SIZE]) return PAIR_ERASED;
    if (est_in && !est_good[pair % LOG_SIZE]) return PAIR_ERASED;
    if (burst_in && est_in) return PAIR_GOOD;
    return PAIR_OPEN;
  endfunction

  // Track possible SOFT_SHIFT values
  task automatic track_shift();
    int opened = burst_started < est_started ? burst_started : est_started;
    if (burst_done - pairs_out >= LOG_SIZE - 4 || est_done - pairs_out >= LOG_SIZE - 4) begin
      fail($sformatf("pair log overflow: %0d pairs out, %0d and %0d frames in", pairs_out, burst_done, est_done));
    end
    for (int pair = pairs_out + (first_offered ? 1 : 0); pair < opened; pair++) begin
      pair_shift[pair % LOG_SIZE] |= shift_mask;
    end
  endtask

  // Compare one taken word
  task automatic compare(input pair_kind_t kind, input int case_index);
    logic [15:0] want;
    logic [15:0] kept;
    int first;
    if (kind == PAIR_ERASED) begin
      want = word == SOFT_WORDS - 1 ? 16'h8000 : 16'h0000;
      if (soft_data != want) begin
        fail($sformatf("erased pair %0d word %0d: soft_data %h, expected %h", pairs_out, word, soft_data, want));
      end
      return;
    end
    kept = '0;
    first = -1;
    for (int shift = 0; shift < 16; shift++) begin
      if (!candidates[shift]) continue;
      if (first < 0) first = shift;
      if (expected[shift_slot(shift)][case_index * SOFT_WORDS + word][15:0] == soft_data) kept[shift] = 1'b1;
    end
    if (first < 0) fail($sformatf("bench error: no SOFT_SHIFT value recorded for pair %0d", pairs_out));
    if (kept == '0) begin
      want = expected[shift_slot(first)][case_index * SOFT_WORDS + word][15:0];
      fail($sformatf("pair %0d (case %0d, SOFT_SHIFT %0d) word %0d: soft_data %h, expected %h", pairs_out, case_index,
                     first, word, soft_data, want));
    end
    candidates = kept;
  endtask

  // Check the offered word
  task automatic check();
    pair_kind_t kind;
    int case_index;

    track_shift();

    // Hold until taken
    if (held) begin
      if (!soft_valid) fail($sformatf("soft_valid fell before pair %0d word %0d was taken", pairs_out, word));
      if (soft_data != held_data) begin
        fail($sformatf("soft_data changed from %h to %h before it was taken", held_data, soft_data));
      end
    end
    held = 0;
    if (!soft_valid) return;

    kind = pair_kind(pairs_out);
    if (kind == PAIR_OPEN) begin
      fail($sformatf("soft word %h offered as pair %0d, before both of its frames arrived", soft_data, pairs_out));
    end
    case_index = burst_case[pairs_out % LOG_SIZE];
    if (kind == PAIR_GOOD) begin
      if (est_case[pairs_out % LOG_SIZE] != case_index) fail("bench error: pair frames of different cases");
      if (case_index >= bursts_loaded) fail("bench error: case outside the loaded set");
    end
    if (!first_offered) begin
      first_offered = 1;
      candidates = pair_shift[pairs_out % LOG_SIZE];
      if (kind == PAIR_GOOD && (candidates & ~SHIFTS_WITH_DATA) != '0) begin
        fail($sformatf("bench error: pair %0d may use SOFT_SHIFT mask %b, which has no expected data", pairs_out, candidates));
      end
    end
    if (word == SOFT_WORDS - 1 && !last_offered) begin
      last_offered = 1;
      last_offer_cycle[pairs_out % HISTORY_SIZE] = cycle;
    end

    if (!soft_ready) begin
      stall_model.hold(int'(cycle));
      last_hold = int'(cycle);
      held = 1;
      held_data = soft_data;
      return;
    end

    compare(kind, case_index);
    words_taken++;
    if (word < SOFT_WORDS - 1) begin
      word++;
      return;
    end
    finish_cycle[pairs_out % HISTORY_SIZE] = cycle + 1;
    if (kind == PAIR_GOOD) good_count++;
    else erased_count++;
    pair_shift[pairs_out % LOG_SIZE] = '0;
    pairs_out++;
    word = 0;
    first_offered = 0;
    last_offered = 0;
  endtask

  // Draw the decoder's ready
  task automatic drive_ready();
    if (hold_armed && cycle == hold_cycle) begin
      soft_ready = 1'b0;
    end else if (ready_period > 0) begin
      soft_ready = cycle % 32'(ready_period) == 0;
    end else if (stall > 0) begin
      stall--;
      soft_ready = 1'b0;
    end else if (stall_permille > 0 && pick(random_state, 1000) < stall_permille) begin
      stall = pick(random_state, stall_longest);
      soft_ready = 1'b0;
    end else begin
      soft_ready = pick(random_state, 100) < ready_percent;
    end
  endtask

  // Drive ready at the falling edge and check 1 ns later, once the drivers have moved.
  initial begin
    forever begin
      @(negedge clk);
      drive_ready();
      #1;
      if (rst_n) check();
    end
  end

  always @(negedge rst_n) flush();

endmodule
