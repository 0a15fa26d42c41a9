// Burst link receiver

module burst_rx
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        burst_valid,
  input  logic [47:0] burst_data,
  input  logic        burst_last,
  output logic        burst_ready,

  output logic [3:0]  raw_write,
  output logic [7:0]  raw_address,
  output logic [47:0] raw_write_data,

  output logic        frame_available,
  output logic [1:0]  head_slot,
  output logic        head_good,
  input  logic        take,
  input  logic        release_slot,
  input  logic [1:0]  released_slot,
  input  logic        drop_slot,
  input  logic [1:0]  dropped_slot,

  output logic        frame_error,
  output logic        busy
);

  logic        word_valid;
  logic        word_fresh;
  logic [47:0] word_data;
  logic        word_last;
  logic [7:0]  word_count;
  logic [1:0]  write_slot;
  logic [3:0]  slot_full;
  logic [3:0]  slot_good;
  logic [2:0]  frames_waiting;

  logic        accept;
  logic        drain;
  logic        frame_end;
  logic        frame_good;
  logic        word_valid_next;
  logic [1:0]  write_slot_next;
  logic [3:0]  slot_full_next;
  logic        word_clk;
  logic        count_load;
  logic        count_clk;

  // Accept a word at the pin
  assign accept = burst_valid && burst_ready;

  clock_gate u_gate_word (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= burst_data;
    word_last <= burst_last;
  end

  // Store the word when its slot is free
  assign drain = word_valid && !slot_full[write_slot];
  assign frame_end = drain && word_last;
  assign frame_good = (word_count == 8'(BURST_WORDS - 1));

  for (genvar s = 0; s < 4; s++) begin : g_write
    assign raw_write[s] = drain && (write_slot == 2'(s)) && (word_count < 8'(BURST_WORDS));
  end

  assign raw_address = word_count;
  assign raw_write_data = word_data;

  // Update the slot states
  always_comb begin
    slot_full_next = slot_full;
    if (frame_end) begin
      slot_full_next[write_slot] = 1'b1;
    end
    if (release_slot) begin
      slot_full_next[released_slot] = 1'b0;
    end
    if (drop_slot) begin
      slot_full_next[dropped_slot] = 1'b0;
    end
  end

  assign write_slot_next = frame_end ? write_slot + 2'd1 : write_slot;
  assign word_valid_next = accept || (word_valid && !drain);

  // Count words, holding the count past a full burst
  assign count_load = frame_end || (drain && word_count < 8'(BURST_WORDS));

  // Keep the gate open in reset, so that the bank also takes its reset at a clock edge
  // A simulation whose synchronized reset starts low sees no reset edge, and without a clock the
  // bank would keep its power-up value there.
  clock_gate u_gate_word_count (
    .clk       (clk),
    .enable    (count_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (frame_end) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
      write_slot <= '0;
      slot_full <= '0;
      slot_good <= '0;
      head_slot <= '0;
      frames_waiting <= '0;
      burst_ready <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      word_fresh <= accept;
      write_slot <= write_slot_next;
      slot_full <= slot_full_next;

      if (frame_end) begin
        slot_good[write_slot] <= frame_good;
      end

      if (take) begin
        head_slot <= head_slot + 2'd1;
      end

      frames_waiting <= frames_waiting + 3'(frame_end) - 3'(take);

      // Drop ready while the held word has no free slot
      burst_ready <= !(word_valid_next && slot_full_next[write_slot_next]);

      // Judge a frame's length as soon as its last word is in the pin register
      // The count is final then, and a last word that waits there for a free slot would otherwise delay the
      // status bit by as long as the store stays full.
      frame_error <= word_fresh && word_last && !frame_good;
    end
  end

  assign frame_available = (frames_waiting != '0);
  assign head_good = slot_good[head_slot];
  assign busy = word_valid || (word_count != '0) || (slot_full != '0);

endmodule
