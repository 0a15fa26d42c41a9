// Estimate link driver

`timescale 1ns/1ps

module estimate_driver
  import tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     est_valid,
  input  logic                     est_ready,
  output logic [63:0]              est_data,
  output logic                     est_last,
  output int                       frames_started,
  output int                       frames_done,
  output logic [LOG_SIZE-1:0]      done_good,
  output logic [LOG_SIZE-1:0][7:0] done_case
);

  // Bit 64 marks a word that the file did not fill.
  logic [64:0] words [MAX_BURSTS * EST_WORDS];

  int queue_case[$];
  int queue_length[$];

  bit active = 0;
  int frame_case = 0;
  int frame_length = 0;
  int word = 0;
  bit fire = 0;
  bit in_reset = 0;
  int gap = 0;

  int gap_percent = 0;
  int gap_longest = 1;
  int unsigned random_state = 32'h1234_5678;

  int words_taken = 0;
  int bad_frames = 0;

  initial begin
    est_valid = 1'b0;
    est_data = '0;
    est_last = 1'b0;
    frames_started = 0;
    frames_done = 0;
    done_good = '0;
    done_case = '0;
    for (int i = 0; i < MAX_BURSTS * EST_WORDS; i++) words[i] = '0;
  end

  // Load one case set
  task automatic load(input string path, input int bursts);
    for (int i = 0; i < MAX_BURSTS * EST_WORDS; i++) words[i] = {1'b1, 64'h0};
    $readmemh(path, words, 0, bursts * EST_WORDS - 1);
    for (int i = 0; i < bursts * EST_WORDS; i++) begin
      if (words[i][64]) fail($sformatf("%s holds fewer than %0d estimate words", path, bursts * EST_WORDS));
    end
  endtask

  // Queue one frame of a case, 13 words when good
  task automatic push(input int case_index, input int length);
    queue_case.push_back(case_index);
    queue_length.push_back(length);
  endtask

  task automatic set_gaps(input int percent, input int longest);
    gap_percent = percent;
    gap_longest = longest < 1 ? 1 : longest;
  endtask

  function automatic bit idle();
    return !active && queue_case.size() == 0;
  endfunction

  function automatic int queued();
    return queue_case.size() + (active ? 1 : 0);
  endfunction

  // Drop every frame
  task automatic restart();
    queue_case.delete();
    queue_length.delete();
    active = 0;
    word = 0;
    gap = 0;
    fire = 0;
    words_taken = 0;
    bad_frames = 0;
    frames_started = 0;
    frames_done = 0;
    est_valid = 1'b0;
    est_last = 1'b0;
  endtask

  // Count the word just taken
  task automatic advance();
    words_taken++;
    if (word == 0) frames_started++;
    if (word == frame_length - 1) begin
      done_good[frames_done % LOG_SIZE] = frame_length == EST_WORDS;
      done_case[frames_done % LOG_SIZE] = 8'(frame_case);
      if (frame_length != EST_WORDS) bad_frames++;
      frames_done++;
      active = 0;
    end else begin
      word++;
    end
    if (gap_percent > 0 && pick(random_state, 100) < gap_percent) gap = 1 + pick(random_state, gap_longest);
  endtask

  // Offer the next word or hold
  task automatic offer(input bit taken);
    if (est_valid && !taken) return;
    if (gap > 0) begin
      gap--;
      est_valid = 1'b0;
      est_last = 1'b0;
      return;
    end
    if (!active && queue_case.size() > 0) begin
      frame_case = queue_case.pop_front();
      frame_length = queue_length.pop_front();
      word = 0;
      active = 1;
    end
    est_valid = active;
    est_last = active && word == frame_length - 1;
    if (active) est_data = words[frame_case * EST_WORDS + word % EST_WORDS][63:0];
  endtask

  // Drive at the falling edge, so that a transfer is known half a cycle ahead.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!in_reset) restart();
      in_reset = 1;
      offer(1'b1);
      fire = 1'b0;
    end else begin
      in_reset = 0;
      if (fire) advance();
      offer(fire);
      fire = est_valid && est_ready;
    end
  end

endmodule
