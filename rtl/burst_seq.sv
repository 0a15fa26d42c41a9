// Burst sequencer

module burst_seq
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             burst_available,
  input  logic [1:0]       burst_head_slot,
  input  logic             burst_head_good,
  output logic             burst_take,
  output logic             burst_release,
  output logic [1:0]       burst_released_slot,
  output logic             burst_drop,
  output logic [1:0]       burst_dropped_slot,

  input  logic             est_available,
  input  logic [2:0]       est_head_slot,
  input  logic             est_head_good,
  output logic             est_take,
  output logic             est_release,
  output logic [2:0]       est_released_slot,
  output logic             est_drop,
  output logic [2:0]       est_dropped_slot,

  input  logic             white_idle,
  output logic             white_start,
  output logic             white_bank,
  input  logic             white_raw_release,
  input  logic [1:0]       white_raw_release_slot,
  input  logic             white_est_release,
  input  logic [2:0]       white_est_release_slot,
  input  logic             table_loaded,
  input  logic             table_loaded_half,
  output logic [1:0]       table_free,
  input  logic             stage_written,
  input  logic             stage_written_bank,
  input  logic [1:0][23:0] seeds,

  output logic             white_read,
  output logic             white_read_bank,
  output logic [7:0]       white_read_address,
  input  logic [3:0][31:0] white_read_data,

  output logic             stg_valid,
  output logic             stg_first,
  output logic             stg_bank,
  output logic [11:0]      stg_seed,
  output logic [3:0]       stg_shift,
  output logic [55:0]      stg_z,

  input  logic             stage_done,
  input  logic             buffer_released,
  input  logic [3:0]       soft_shift,
  input  logic             descriptor_full,
  output logic             descriptor_push,
  output logic             descriptor_erased,
  output logic [1:0]       descriptor_raw_slot,
  output logic [2:0]       descriptor_est_slot,
  input  logic             erased_release,
  input  logic [1:0]       erased_raw_slot,
  input  logic [2:0]       erased_est_slot,

  output logic             busy
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       half;
    logic       bank;
    logic [3:0] shift;
  } stage_t;

  // Pair the head frames in arrival order
  logic       pair_ready;
  logic       pair_good;
  logic       erase;
  logic       white_next;
  logic [1:0] white_full;

  assign pair_ready = burst_available && est_available && !descriptor_full;
  assign pair_good = burst_head_good && est_head_good;
  assign white_start = pair_ready && pair_good && white_idle && !white_full[white_next];

  assign erase = pair_ready && !pair_good;

  assign burst_take = white_start || erase;
  assign est_take = white_start || erase;
  assign descriptor_push = white_start || erase;
  assign descriptor_erased = erase;
  assign descriptor_raw_slot = burst_head_slot;
  assign descriptor_est_slot = est_head_slot;
  assign white_bank = white_next;

  // Free a good pair's slots after whitening and an erased pair's once its words are sent
  assign burst_release = white_raw_release;
  assign burst_released_slot = white_raw_release_slot;
  assign est_release = white_est_release;
  assign est_released_slot = white_est_release_slot;
  assign burst_drop = erased_release;
  assign burst_dropped_slot = erased_raw_slot;
  assign est_drop = erased_release;
  assign est_dropped_slot = erased_est_slot;

  // Track whitened samples per bank
  logic [1:0][6:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      white_next <= 1'b0;
    end else if (white_start) begin
      white_next <= !white_next;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_written
    logic       restart;
    logic       count_load;
    logic       count_clk;
    logic [6:0] count;

    assign restart = white_start && (white_next == 1'(b));
    assign count_load = restart || (stage_written && (stage_written_bank == 1'(b)));

    // Keep the gate open in reset, so that the bank also takes its reset at a clock edge
    // A simulation whose synchronized reset starts low sees no reset edge, and without a clock the
    // bank would keep its power-up value there. The other gated banks of this module with a reset do the same.
    clock_gate u_gate_written (
      .clk       (clk),
      .enable    (count_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (restart) begin
        count <= '0;
      end else begin
        count <= count + 7'd1;
      end
    end

    assign written[b] = count;
  end

  // Issue one trellis stage every three cycles at most
  logic       run_active;
  logic       run_half;
  logic [5:0] run_stage;
  logic [6:0] run_index;
  logic       run_bank;
  logic [1:0] gap;
  logic [1:0] table_full;
  logic [1:0] buffers_free;
  logic [6:0] stages_returned;
  logic [3:0] burst_shift;
  logic [6:0] bank_written;
  logic       issue;
  logic       last_stage;
  logic       run_clk;
  logic       returned_clk;

  assign bank_written = run_bank ? written[1] : written[0];
  assign issue = (gap == 2'd0) && white_full[run_bank] && (bank_written > run_index) && ((run_stage != '0) || table_full[run_half]) && (run_active || (buffers_free != 2'd0));
  assign last_stage = run_half && (run_stage == 6'(HALF_STAGES - 1));
  assign table_free = ~table_full;

  // Step through the stages of a burst
  clock_gate u_gate_run (
    .clk       (clk),
    .enable    (issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_index <= '0;
      run_stage <= '0;
    end else begin
      run_index <= last_stage ? '0 : run_index + 7'd1;
      run_stage <= (run_stage == 6'(HALF_STAGES - 1)) ? '0 : run_stage + 6'd1;
    end
  end

  // Count the soft words returned in a burst
  clock_gate u_gate_stages_returned (
    .clk       (clk),
    .enable    (stage_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (returned_clk)
  );

  always_ff @(posedge returned_clk or negedge rst_n) begin
    if (!rst_n) begin
      stages_returned <= '0;
    end else if (stages_returned == 7'(SOFT_WORDS - 1)) begin
      stages_returned <= '0;
    end else begin
      stages_returned <= stages_returned + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      white_full <= '0;
      run_active <= 1'b0;
      run_half <= 1'b0;
      run_bank <= 1'b0;
      gap <= '0;
      table_full <= '0;
      buffers_free <= 2'd2;
      burst_shift <= '0;
    end else begin
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      // Latch SOFT_SHIFT when a burst's left half starts
      if (issue && !run_active) begin
        run_active <= 1'b1;
        burst_shift <= soft_shift;
      end

      if (issue) begin
        gap <= 2'd2;
        if (run_stage == 6'(HALF_STAGES - 1)) begin
          run_half <= 1'b1;
        end
        if (last_stage) begin
          run_active <= 1'b0;
          run_half <= 1'b0;
          run_bank <= !run_bank;
        end
      end

      // Free a white bank once its last stage is read
      for (int b = 0; b < 2; b++) begin
        if (white_start && (white_next == 1'(b))) begin
          white_full[b] <= 1'b1;
        end else if (issue && last_stage && (run_bank == 1'(b))) begin
          white_full[b] <= 1'b0;
        end
      end

      buffers_free <= buffers_free - 2'(issue && !run_active) + 2'(buffer_released);

      // Free a table bank when the last soft word of its half returns
      for (int h = 0; h < 2; h++) begin
        if (table_loaded && (table_loaded_half == 1'(h))) begin
          table_full[h] <= 1'b1;
        end else if (stage_done && (stages_returned == 7'(HALF_STAGES * (h + 1) - 1))) begin
          table_full[h] <= 1'b0;
        end
      end
    end
  end

  // Read both antennas' samples of the stage
  stage_t issued;
  stage_t fetched;
  stage_t captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      white_read <= 1'b0;
      white_read_bank <= 1'b0;
      white_read_address <= '0;
      issued <= '0;
      fetched <= '0;
      captured <= '0;
    end else begin
      white_read <= issue;
      white_read_bank <= run_bank;
      white_read_address <= 8'(run_index);
      issued.valid <= issue;
      issued.first <= (run_stage == '0);
      issued.half <= run_half;
      issued.bank <= run_bank;
      issued.shift <= run_active ? burst_shift : soft_shift;
      fetched <= issued;
      captured <= fetched;
    end
  end

  // Capture the whitened macros with no logic in front
  logic [3:0][27:0] white_capture;

  for (genvar m = 0; m < 4; m++) begin : g_capture
    always_ff @(posedge clk) begin
      white_capture[m] <= white_read_data[m][27:0];
    end
  end

  // Register every signal toward the partition
  logic [23:0] stage_seeds;
  logic        stage_clk;

  assign stage_seeds = captured.bank ? seeds[1] : seeds[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_valid <= 1'b0;
    end else begin
      stg_valid <= captured.valid;
    end
  end

  clock_gate u_gate_stage_out (
    .clk       (clk),
    .enable    (captured.valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_first <= 1'b0;
      stg_bank <= 1'b0;
      stg_seed <= '0;
      stg_shift <= '0;
      stg_z <= '0;
    end else begin
      stg_first <= captured.first;
      stg_bank <= captured.half;
      stg_seed <= captured.half ? stage_seeds[23:12] : stage_seeds[11:0];
      stg_shift <= captured.shift;
      stg_z <= captured.bank ? {white_capture[3], white_capture[2]} : {white_capture[1], white_capture[0]};
    end
  end

  assign busy = (white_full != '0) || run_active || !white_idle;

endmodule
