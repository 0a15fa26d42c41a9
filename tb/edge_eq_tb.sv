// Equalizer top-level testbench

`timescale 1ns/1ps

module edge_eq_tb;
  import tb_pkg::*;

  localparam int BURST_CYCLES_LIMIT = 400;
  localparam int LATENCY_LIMIT = 560;
  localparam int RAW_SLOTS = 4;
  localparam int QUEUE_SLOTS = 8;
  localparam int ERASED_BURST_WORDS = 100;
  localparam int ERASED_READY_CYCLES = 3;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [31:0] cycle = '0;
  real period_ns = 7.3;
  real reg_phase = 0.0;

  string test = "";
  int seed = 1;
  string revision = "base";
  string soft_prefix = "soft";
  int unsigned random_state = 1;
  int set_bursts = 0;
  int burst_bad_mark = 0;
  int est_bad_mark = 0;
  logic [31:0] id_expected = '0;
  logic [31:0] power_on_id = '0;
  bit power_on_done = 0;

  logic rst_n;
  logic reg_rst_n;
  logic burst_valid;
  logic burst_ready;
  logic [47:0] burst_data;
  logic burst_last;
  logic est_valid;
  logic est_ready;
  logic [63:0] est_data;
  logic est_last;
  logic soft_valid;
  logic soft_ready;
  logic [15:0] soft_data;
  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  logic [15:0] shift_mask;
  int burst_started;
  int burst_done;
  logic [LOG_SIZE-1:0] burst_good;
  logic [LOG_SIZE-1:0][7:0] burst_case;
  int est_started;
  int est_done;
  logic [LOG_SIZE-1:0] est_good;
  logic [LOG_SIZE-1:0][7:0] est_case;

  always @(posedge clk) cycle <= cycle + 1;

  // Connect the design
  edge_eq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .burst_valid (burst_valid),
    .burst_ready (burst_ready),
    .burst_data  (burst_data),
    .burst_last  (burst_last),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_last    (est_last),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_data   (soft_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // Connect the agents
  reset_control u_reset (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .burst_ready (burst_ready),
    .est_ready   (est_ready),
    .soft_valid  (soft_valid),
    .reg_ack     (reg_ack)
  );

  burst_driver u_burst (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_data     (burst_data),
    .burst_last     (burst_last),
    .frames_started (burst_started),
    .frames_done    (burst_done),
    .done_good      (burst_good),
    .done_case      (burst_case)
  );

  estimate_driver u_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_last       (est_last),
    .frames_started (est_started),
    .frames_done    (est_done),
    .done_good      (est_good),
    .done_case      (est_case)
  );

  soft_monitor u_soft (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .shift_mask    (shift_mask),
    .burst_started (burst_started),
    .burst_done    (burst_done),
    .burst_good    (burst_good),
    .burst_case    (burst_case),
    .est_started   (est_started),
    .est_done      (est_done),
    .est_good      (est_good),
    .est_case      (est_case)
  );

  reg_host u_host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .shift_mask (shift_mask)
  );

  function automatic int draw(input int range);
    return pick(random_state, range);
  endfunction

  // Name choices in progress lines
  function automatic string choice(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  // Describe the register access in flight
  function automatic string access_state();
    if (u_host.idle()) return "";
    return $sformatf(", during a %s of %h", choice(reg_we, "write", "read"), reg_addr);
  endfunction

  function automatic string reset_name(input int kind);
    return kind == 0 ? "rst_n" : kind == 1 ? "reg_rst_n" : "both resets";
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Load a case set
  task automatic load_set(input string name);
    string folder;
    int fd;
    int count;
    folder = $sformatf("tests/cases/n%0d/%s", eq_pkg::NUM_STATES, name);
    fd = $fopen({folder, "/info.txt"}, "r");
    if (fd == 0) fail($sformatf("cannot read %s/info.txt", folder));
    count = 0;
    if ($fscanf(fd, "bursts %d", count) != 1) fail($sformatf("%s/info.txt has no burst count", folder));
    $fclose(fd);
    if (count < 1 || count > MAX_BURSTS) fail($sformatf("%s holds %0d bursts", folder, count));
    u_burst.load({folder, "/bursts.hex"}, count);
    u_est.load({folder, "/estimates.hex"}, count);
    u_soft.load(folder, soft_prefix, count);
    set_bursts = count;
    note($sformatf("loaded %s, %0d bursts, %s revision", folder, count, revision));
  endtask

  task automatic send_pair(input int case_index, input int burst_length = BURST_WORDS, input int est_length = EST_WORDS);
    u_burst.push(case_index, burst_length);
    u_est.push(case_index, est_length);
  endtask

  task automatic set_gaps(input int percent, input int longest);
    u_burst.set_gaps(percent, longest);
    u_est.set_gaps(percent, longest);
  endtask

  function automatic bit drained();
    return u_burst.idle() && u_est.idle() && u_soft.pairs_out == burst_done && u_soft.pairs_out == est_done;
  endfunction

  // Wait for every pair to leave
  task automatic drain(input int limit, input string what);
    int waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d pairs out, %0d burst and %0d estimate frames in", what, limit,
                       u_soft.pairs_out, burst_done, est_done));
      end
    end
  endtask

  task automatic wait_frames(input int burst_frames, input int est_frames, input int limit, input string what);
    int waited = 0;
    while (burst_done < burst_frames || est_done < est_frames) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("%s: frames not taken after %0d cycles", what, limit));
    end
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    u_host.access(1'b1, address, value, 1'b0, unused, completed);
    if (!completed) fail($sformatf("write of %h to %h did not complete", value, address));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    bit completed;
    u_host.access(1'b0, address, '0, 1'b0, value, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  // Expected SOFT_STALL of the last access, 0, 1 or EITHER
  function automatic int stall_expected();
    if (u_host.reset_during) return stall_model.present ? EITHER : 0;
    return stall_model.predict(u_host.access_first, u_host.access_last);
  endfunction

  // Compare a STATUS value just read with the other bits given and SOFT_STALL from the model
  function automatic bit status_matches(input logic [31:0] value, input logic [31:0] others);
    int stall_bit = stall_expected();
    if ((value & ~STATUS_SOFT_STALL) !== others) return 0;
    return stall_bit == EITHER || value[3] == stall_bit[0];
  endfunction

  function automatic string status_wanted(input logic [31:0] others);
    int stall_bit = stall_expected();
    if (stall_bit == EITHER) return $sformatf("%h or %h", others, others | STATUS_SOFT_STALL);
    return $sformatf("%h", stall_bit == 1 ? others | STATUS_SOFT_STALL : others);
  endfunction

  task automatic status_expect(input logic [31:0] others, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (!status_matches(value, others)) fail($sformatf("%s: STATUS reads %h, expected %s", what, value, status_wanted(others)));
  endtask

  // Compare the counters with the scoreboard
  task automatic check_counters(input string what);
    reg_expect(ADDR_BURSTS, 32'(u_soft.good_count % 65536), {what, ", BURSTS"});
    reg_expect(ADDR_ERASED, 32'(u_soft.erased_count % 65536), {what, ", ERASED"});
  endtask

  // Check registers once idle
  task automatic check_idle(input string what, input logic [31:0] status);
    wait_cycles(20);
    status_expect(status, {what, ", STATUS"});
    check_counters(what);
  endtask

  task automatic write_shift(input int shift);
    reg_write(ADDR_CONFIG, 32'(shift));
    reg_expect(ADDR_CONFIG, 32'(shift), "CONFIG after a write");
  endtask

  // Set both error bits
  task automatic set_status_errors();
    send_pair(0, 1, 1);
    drain(2000, "erased pair for STATUS");
  endtask

  // Run the saturated workload

  task automatic run_workload();
    int total;
    int first;
    real mean;
    int shortest;
    int longest;
    int interval;
    int waited;

    load_set("mixed");
    write_shift(10);
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    total = 2 * set_bursts;
    for (int i = 0; i < total; i++) send_pair(i % set_bursts);

    // Report every eighth burst
    for (int target = 8; target <= total; target += 8) begin
      waited = 0;
      while (u_soft.pairs_out < target) begin
        @(negedge clk);
        waited++;
        if (waited > 8 * 1000) fail($sformatf("workload: burst %0d not out after %0d cycles", target, waited));
      end
      note($sformatf("workload: %0d of %0d bursts checked", target, total));
    end
    drain(1000, "workload");

    // Measure past the buffer fill
    first = 4;
    shortest = 1 << 30;
    longest = 0;
    for (int i = first; i < total; i++) begin
      interval = int'(u_soft.finish_cycle[i] - u_soft.finish_cycle[i - 1]);
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
    end
    mean = real'(u_soft.finish_cycle[total - 1] - u_soft.finish_cycle[first - 1]) / real'(total - first);
    note($sformatf("workload: bursts %0d to %0d left %0.2f cycles apart, %0d to %0d", first, total - 1, mean, shortest,
                   longest));
    $display("FIGURE burst_cycles %0.2f", mean);
    if (mean > BURST_CYCLES_LIMIT) fail($sformatf("workload: %0.2f cycles per burst, over %0d", mean, BURST_CYCLES_LIMIT));
    check_idle("workload", 32'h0);
  endtask

  // Measure latency at 400 cycles per burst

  task automatic run_latency();
    logic [31:0] start;
    int latency;
    int worst;
    int worst_burst;

    load_set("mixed");
    write_shift(3);
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    start = cycle + 8;
    for (int k = 0; k < set_bursts; k++) begin
      while (cycle < start + 32'(400 * k)) @(negedge clk);
      u_est.push(k, EST_WORDS);
      wait_frames(0, k + 1, 100, "latency estimate");
      u_burst.push(k, BURST_WORDS);
      if (k % 8 == 7) note($sformatf("latency: %0d of %0d bursts offered, %0d out", k + 1, set_bursts, u_soft.pairs_out));
    end
    drain(2000, "latency");

    worst = 0;
    worst_burst = 0;
    for (int k = 0; k < set_bursts; k++) begin
      latency = int'(u_soft.last_offer_cycle[k] - u_burst.done_cycle[k]);
      if (latency > worst) begin
        worst = latency;
        worst_burst = k;
      end
    end
    note($sformatf("latency: largest %0d cycles, burst %0d", worst, worst_burst));
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("latency: %0d cycles for burst %0d, over %0d", worst, worst_burst, LATENCY_LIMIT));
    check_idle("latency", 32'h0);
  endtask

  // Draw gaps and back-pressure

  task automatic random_profile(input string what);
    int burst_percent;
    int burst_longest;
    int est_percent;
    int est_longest;
    int ready_percent;
    int stall_permille;
    int stall_longest;
    burst_percent = draw(60);
    burst_longest = 1 + draw(40);
    est_percent = draw(60);
    est_longest = 1 + draw(60);
    ready_percent = 20 + draw(81);
    stall_permille = draw(4);
    stall_longest = 1 + draw(800);
    u_burst.set_gaps(burst_percent, burst_longest);
    u_est.set_gaps(est_percent, est_longest);
    u_soft.set_ready(ready_percent, stall_permille, stall_longest);
    note($sformatf("%s: burst gaps %0d%% up to %0d, estimate gaps %0d%% up to %0d, ready %0d%%, stalls %0d/1000 up to %0d",
                   what, burst_percent, burst_longest, est_percent, est_longest, ready_percent, stall_permille,
                   stall_longest));
  endtask

  task automatic run_random();
    int shifts[4] = '{0, 1, 3, 10};
    int shift;
    int pairs = 0;

    load_set("mixed");
    shift = shifts[draw(4)];
    write_shift(shift);
    for (int phase = 0; phase < 3; phase++) begin
      random_profile($sformatf("random phase %0d", phase));
      for (int i = 0; i < 8; i++) begin
        send_pair(draw(set_bursts));
        pairs++;
      end
      while (!(u_burst.idle() && u_est.idle())) @(negedge clk);
      note($sformatf("random: %0d pairs sent, %0d checked", pairs, u_soft.pairs_out));
    end
    drain(40000, "random");
    check_idle("random", 32'h0);
  endtask

  // Run one link far ahead

  task automatic run_ahead();
    int taken;
    int next_case = 0;
    logic [31:0] status;
    bit estimates_lead;
    int lead;
    int more;

    load_set("mixed");
    write_shift(1);
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);

    // Queue nine estimates alone
    for (int i = 0; i < 9; i++) u_est.push(i, EST_WORDS);
    wait_cycles(400);
    taken = u_est.words_taken;
    if (taken != 8 * EST_WORDS + 1) fail($sformatf("estimates ahead: %0d words taken with no burst, expected %0d", taken,
                                                   8 * EST_WORDS + 1));
    reg_read(ADDR_STATUS, status);
    if (!status_matches(status, STATUS_BUSY)) fail($sformatf("estimates ahead: STATUS %h, expected %s", status,
                                                            status_wanted(STATUS_BUSY)));
    note("ahead: estimate queue holds eight frames and one word");

    u_burst.set_gaps(20, 10);
    for (int i = 0; i < 9; i++) u_burst.push(i, BURST_WORDS);
    drain(9 * 1000, "estimates ahead");
    check_idle("estimates ahead", 32'h0);
    next_case = 9;

    // Queue five bursts alone
    taken = u_burst.words_taken;
    set_gaps(0, 1);
    for (int i = 0; i < 5; i++) u_burst.push(next_case + i, BURST_WORDS);
    wait_cycles(1000);
    taken = u_burst.words_taken - taken;
    if (taken != 4 * BURST_WORDS + 1) fail($sformatf("bursts ahead: %0d words taken with no estimate, expected %0d", taken,
                                                     4 * BURST_WORDS + 1));
    reg_read(ADDR_STATUS, status);
    if (!status_matches(status, STATUS_BUSY)) fail($sformatf("bursts ahead: STATUS %h, expected %s", status,
                                                            status_wanted(STATUS_BUSY)));
    note("ahead: raw store holds four frames and one word");

    u_est.set_gaps(40, 30);
    for (int i = 0; i < 5; i++) u_est.push(next_case + i, EST_WORDS);
    drain(5 * 1000, "bursts ahead");
    check_idle("bursts ahead", 32'h0);
    next_case += 5;

    // Swap the leading link
    for (int round = 0; round < 8; round++) begin
      estimates_lead = draw(2) == 1;
      lead = estimates_lead ? 1 + draw(8) : 1 + draw(4);
      more = draw(4);
      random_profile($sformatf("ahead round %0d", round));
      for (int i = 0; i < lead; i++) begin
        if (estimates_lead) u_est.push((next_case + i) % set_bursts, EST_WORDS);
        else u_burst.push((next_case + i) % set_bursts, BURST_WORDS);
      end
      if (estimates_lead) wait_frames(0, est_done + lead, 8 * 1000, "estimates leading");
      else wait_frames(burst_done + lead, 0, 8 * 1000, "bursts leading");
      for (int i = 0; i < lead; i++) begin
        if (estimates_lead) u_burst.push((next_case + i) % set_bursts, BURST_WORDS);
        else u_est.push((next_case + i) % set_bursts, EST_WORDS);
      end
      for (int i = lead; i < lead + more; i++) send_pair((next_case + i) % set_bursts);
      next_case += lead + more;
      drain(20000, "ahead round");
      note($sformatf("ahead: round %0d, %s led by %0d, %0d pairs checked", round, choice(estimates_lead, "estimates", "bursts"),
                     lead, u_soft.pairs_out));
    end
    check_idle("ahead", 32'h0);
  endtask

  // Check and clear error bits
  task automatic expect_status_clear(input logic [31:0] errors, input string what);
    check_idle(what, errors);
    if (errors != 0) begin
      reg_write(ADDR_STATUS, errors);
      status_expect(32'h0, {what, ", STATUS after clearing"});
    end
  endtask

  task automatic run_framing();
    int burst_shapes[5] = '{155, 157, 1, 2 * BURST_WORDS, 40};
    int est_shapes[5] = '{12, 14, 1, 2 * EST_WORDS, 7};
    int next_case = 0;
    int taken;
    logic [31:0] status;
    logic [31:0] errors;
    int burst_length;
    int est_length;

    load_set("mixed");
    write_shift(0);
    u_soft.set_ready(90, 0, 1);
    set_gaps(10, 8);

    // Send bad burst frames
    foreach (burst_shapes[i]) begin
      send_pair(next_case % set_bursts);
      send_pair((next_case + 1) % set_bursts, burst_shapes[i], EST_WORDS);
      send_pair((next_case + 2) % set_bursts);
      next_case += 3;
      drain(6000, "bad burst frame");
      expect_status_clear(STATUS_BURST_ERR, $sformatf("burst frame of %0d words", burst_shapes[i]));
    end
    note("framing: short, long and merged burst frames erased");

    // Send bad estimate frames
    foreach (est_shapes[i]) begin
      send_pair(next_case % set_bursts);
      send_pair((next_case + 1) % set_bursts, BURST_WORDS, est_shapes[i]);
      send_pair((next_case + 2) % set_bursts);
      next_case += 3;
      drain(6000, "bad estimate frame");
      expect_status_clear(STATUS_EST_ERR, $sformatf("estimate frame of %0d words", est_shapes[i]));
    end
    note("framing: short, long and merged estimate frames erased");

    // Break both frames of a pair
    send_pair(next_case % set_bursts, 100, 5);
    send_pair((next_case + 1) % set_bursts);
    next_case += 2;
    drain(4000, "both frames bad");
    expect_status_clear(STATUS_BURST_ERR | STATUS_EST_ERR, "both frames bad");

    // Break a burst behind estimates
    for (int i = 0; i < 6; i++) u_est.push((next_case + i) % set_bursts, EST_WORDS);
    wait_frames(0, est_done + 6, 2000, "estimates ahead");
    u_burst.push(next_case % set_bursts, 30);
    for (int i = 1; i < 6; i++) u_burst.push((next_case + i) % set_bursts, BURST_WORDS);
    next_case += 6;
    drain(8000, "bad burst behind estimates");
    expect_status_clear(STATUS_BURST_ERR, "bad burst frame with estimates ahead");

    // Break an estimate behind bursts
    for (int i = 0; i < 4; i++) u_burst.push((next_case + i) % set_bursts, BURST_WORDS);
    wait_frames(burst_done + 4, 0, 2000, "bursts ahead");
    u_est.push(next_case % set_bursts, EST_WORDS);
    u_est.push((next_case + 1) % set_bursts, 20);
    u_est.push((next_case + 2) % set_bursts, EST_WORDS);
    u_est.push((next_case + 3) % set_bursts, EST_WORDS);
    next_case += 4;
    drain(8000, "bad estimate behind bursts");
    expect_status_clear(STATUS_EST_ERR, "bad estimate frame with bursts ahead");
    note("framing: bad frames with the other link ahead erased");

    // Flag a frame without partner
    u_burst.push(next_case % set_bursts, 40);
    wait_frames(burst_done + 1, 0, 1000, "lone bad burst");
    reg_read(ADDR_STATUS, status);
    if (!status_matches(status, STATUS_BURST_ERR | STATUS_BUSY)) fail($sformatf("lone bad burst frame: STATUS %h, expected %s",
                                                                               status, status_wanted(STATUS_BURST_ERR | STATUS_BUSY)));
    u_est.push(next_case % set_bursts, EST_WORDS);
    u_est.push((next_case + 1) % set_bursts, 3);
    wait_frames(0, est_done + 2, 1000, "lone bad estimate");
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_EST_ERR) == 0) fail($sformatf("lone bad estimate frame: STATUS %h, EST_FRAME_ERR clear", status));
    u_burst.push((next_case + 1) % set_bursts, BURST_WORDS);
    next_case += 2;
    drain(4000, "lone bad frames");
    expect_status_clear(STATUS_BURST_ERR | STATUS_EST_ERR, "lone bad frames");
    note("framing: error bits set before the partner arrives");

    // Hold erased pairs back
    u_soft.set_ready(0, 0, 1);
    set_gaps(0, 1);
    taken = u_burst.words_taken;
    for (int i = 0; i < 6; i++) send_pair((next_case + i) % set_bursts, 10, EST_WORDS);
    next_case += 6;
    wait_cycles(800);
    taken = u_burst.words_taken - taken;
    if (taken != 4 * 10 + 1) fail($sformatf("erased pairs held: %0d burst words taken with the decoder stalled, expected %0d",
                                            taken, 4 * 10 + 1));
    u_soft.set_ready(100, 0, 1);
    drain(6000, "erased pairs held");
    expect_status_clear(STATUS_BURST_ERR, "erased pairs held");
    note("framing: erased pairs keep their slots until taken");

    // Mix shapes at random
    for (int round = 0; round < 3; round++) begin
      random_profile($sformatf("framing mixture %0d", round));
      errors = 0;
      for (int i = 0; i < 10; i++) begin
        burst_length = BURST_WORDS;
        est_length = EST_WORDS;
        if (draw(4) == 0) begin
          burst_length = draw(2) == 0 ? 1 + draw(BURST_WORDS - 1) : BURST_WORDS + 1 + draw(250);
          errors |= STATUS_BURST_ERR;
        end
        if (draw(4) == 0) begin
          est_length = draw(2) == 0 ? 1 + draw(EST_WORDS - 1) : EST_WORDS + 1 + draw(30);
          errors |= STATUS_EST_ERR;
        end
        send_pair(next_case % set_bursts, burst_length, est_length);
        next_case++;
      end
      drain(30000, "framing mixture");
      expect_status_clear(errors, "framing mixture");
      note($sformatf("framing: mixture %0d, %0d good and %0d erased bursts so far", round, u_soft.good_count,
                     u_soft.erased_count));
    end
  endtask

  task automatic check_register_map(input logic [31:0] config_value, input logic [31:0] status, input string what);
    logic [31:0] value;
    for (int address = 0; address < 64; address++) begin
      logic [31:0] want;
      case (6'(address))
        ADDR_ID: want = id_expected;
        ADDR_CONFIG: want = config_value;
        ADDR_STATUS: want = status;
        ADDR_BURSTS: want = 32'(u_soft.good_count % 65536);
        ADDR_ERASED: want = 32'(u_soft.erased_count % 65536);
        default: want = 32'h0;
      endcase
      reg_read(6'(address), value);
      if (6'(address) == ADDR_STATUS) begin
        if (!status_matches(value, want)) fail($sformatf("%s: STATUS reads %h, expected %s", what, value, status_wanted(want)));
      end else if (value !== want) begin
        fail($sformatf("%s: address %h reads %h, expected %h", what, address, value, want));
      end
    end
  endtask

  // Sweep a set across a clear
  task automatic status_set_meets_clear();
    logic [31:0] status;
    logic [31:0] word_cycle;
    logic [31:0] data;
    bit completed;
    int cleared = 0;
    int kept = 0;
    int either = 0;
    int frames;
    logic [31:0] request_cycle;
    logic [31:0] ack_cycle;

    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    for (int offset = 0; offset <= 60; offset++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_BURST_ERR) == 0) begin
        send_pair(0, 1, EST_WORDS);
        drain(2000, "STATUS set");
      end
      u_est.push(0, EST_WORDS);
      wait_frames(0, est_done + 1, 200, "estimate for the sweep");

      frames = burst_done;
      @(negedge clk);
      fork
        begin
          wait_cycles(12);
          @(negedge reg_clk);
          u_host.access(1'b1, ADDR_STATUS, STATUS_BURST_ERR, 1'b1, data, completed);
          request_cycle = u_host.request_cycle;
          ack_cycle = u_host.ack_cycle;
        end
        begin
          wait_cycles(offset);
          u_burst.push(0, 1);
        end
      join
      wait_frames(frames + 1, 0, 200, "bad burst for the sweep");
      word_cycle = u_burst.done_cycle[(burst_done - 1) % LOG_SIZE];
      drain(2000, "sweep pair");
      reg_read(ADDR_STATUS, status);

      // The bit is set in the cycle after the word is taken, and the write lands between request and acknowledge.
      if (int'(request_cycle - word_cycle) > 2) begin
        if (!status_matches(status, 32'h0)) fail($sformatf("STATUS %h after a clear that followed the bad frame by %0d cycles",
                                                          status, int'(request_cycle - word_cycle)));
        cleared++;
      end else if (int'(word_cycle - ack_cycle) >= 0) begin
        if (!status_matches(status, STATUS_BURST_ERR)) fail($sformatf("STATUS %h: a clear lost a bad frame that ended %0d cycles after its acknowledge",
                                                                      status, int'(word_cycle - ack_cycle)));
        kept++;
      end else begin
        if (!status_matches(status, 32'h0) && !status_matches(status, STATUS_BURST_ERR)) fail($sformatf("STATUS %h after a set met a clear", status));
        either++;
      end
    end
    note($sformatf("registers: set meeting clear swept, %0d cleared, %0d kept, %0d in the window", cleared, kept, either));
  endtask

  // Access registers during traffic
  task automatic registers_in_traffic();
    int shifts[4] = '{0, 1, 3, 10};
    int writes = 0;
    int reads = 0;
    bit traffic_done = 0;
    int good_before;
    int erased_before;
    logic [31:0] value;

    random_profile("registers in traffic");
    for (int i = 0; i < 16; i++) begin
      if (i % 5 == 3) send_pair(i % set_bursts, 1 + draw(BURST_WORDS - 1), EST_WORDS);
      else send_pair(i % set_bursts);
    end
    fork
      begin
        drain(40000, "registers in traffic");
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          good_before = u_soft.good_count;
          erased_before = u_soft.erased_count;
          case (draw(3))
            0: begin
              reg_write(ADDR_CONFIG, 32'(shifts[draw(4)]));
              writes++;
            end
            1: begin
              reg_read(ADDR_BURSTS, value);
              if (value < 32'(good_before) || value > 32'(u_soft.good_count)) begin
                fail($sformatf("BURSTS reads %0d while %0d to %0d bursts were taken", value, good_before, u_soft.good_count));
              end
              reads++;
            end
            default: begin
              reg_read(ADDR_ERASED, value);
              if (value < 32'(erased_before) || value > 32'(u_soft.erased_count)) begin
                fail($sformatf("ERASED reads %0d while %0d to %0d erased bursts were taken", value, erased_before,
                               u_soft.erased_count));
              end
              reads++;
            end
          endcase
          wait_cycles(draw(300));
        end
      end
    join
    note($sformatf("registers: %0d SOFT_SHIFT writes and %0d counter reads during traffic", writes, reads));
    reg_write(ADDR_STATUS, STATUS_BURST_ERR);
  endtask

  // Access right after a reset
  task automatic first_access_after(input bit clk_domain, input bit reg_domain, input bit write, input string what);
    logic [31:0] value;
    bit completed;
    @(negedge reg_clk);
    #(3.0 + draw(30));
    u_reset.pulse(clk_domain, reg_domain);
    if (write) begin
      u_host.access(1'b1, ADDR_CONFIG, 32'h0000_0003, 1'b1, value, completed);
      if (!completed) fail({what, ": write after the reset did not complete"});
      reg_expect(ADDR_CONFIG, 32'h3, {what, ", CONFIG after the first write"});
    end else begin
      u_host.access(1'b0, ADDR_ID, '0, 1'b1, value, completed);
      if (!completed || value != id_expected) fail($sformatf("%s: first read gives ID %h", what, value));
    end
  endtask

  task automatic run_registers();
    load_set("mixed");
    u_soft.set_ready(100, 0, 1);
    check_register_map(32'h0, 32'h0, "after reset");
    note("registers: map after reset checked");

    // Write read-only addresses
    set_status_errors();
    for (int address = 0; address < 64; address++) begin
      if (6'(address) != ADDR_CONFIG && 6'(address) != ADDR_STATUS) reg_write(6'(address), 32'hffff_ffff);
    end
    check_register_map(32'h0, STATUS_BURST_ERR | STATUS_EST_ERR, "after writes to read-only addresses");
    note("registers: read-only and unlisted addresses ignore writes");

    // Write every SOFT_SHIFT value
    for (int shift = 0; shift < 16; shift++) begin
      reg_write(ADDR_CONFIG, {14'(draw(1 << 14)), 14'(draw(1 << 14)), 4'(shift)});
      reg_expect(ADDR_CONFIG, 32'(shift), "CONFIG readback");
    end
    write_shift(0);

    // Clear error bits
    reg_write(ADDR_STATUS, STATUS_BURST_ERR);
    status_expect(STATUS_EST_ERR, "STATUS after clearing bit 0");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, STATUS_BUSY);
    reg_write(ADDR_STATUS, 32'hffff_fff8);
    status_expect(STATUS_EST_ERR, "STATUS after writes of zeros and read-only bits");
    reg_write(ADDR_STATUS, STATUS_EST_ERR);
    status_expect(32'h0, "STATUS after clearing bit 1");
    set_status_errors();
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    status_expect(32'h0, "STATUS after clearing both");
    check_counters("after erased pairs");
    note("registers: CONFIG bits and STATUS write-one-to-clear checked");

    // Follow BUSY
    for (int i = 0; i < 3; i++) u_est.push(i, EST_WORDS);
    wait_frames(0, est_done + 3, 200, "estimates for BUSY");
    status_expect(STATUS_BUSY, "STATUS with estimates queued");
    for (int i = 0; i < 3; i++) u_burst.push(i, BURST_WORDS);
    drain(4000, "BUSY pairs");
    status_expect(32'h0, "STATUS once drained");

    // Change SOFT_SHIFT between bursts
    for (int step = 0; step < 3; step++) begin
      int shift = step == 0 ? 3 : step == 1 ? 1 : 0;
      write_shift(shift);
      for (int i = 0; i < 3; i++) send_pair((4 * step + i) % set_bursts);
      drain(4000, "SOFT_SHIFT step");
      note($sformatf("registers: three bursts at SOFT_SHIFT %0d checked", shift));
    end
    check_counters("after SOFT_SHIFT steps");

    registers_in_traffic();
    check_idle("after traffic", 32'h0);

    status_set_meets_clear();
    write_shift(1);

    // Access after each reset
    first_access_after(1'b1, 1'b0, 1'b0, "read after rst_n");
    check_register_map(32'h0, 32'h0, "after rst_n");
    first_access_after(1'b1, 1'b0, 1'b1, "write after rst_n");
    first_access_after(1'b0, 1'b1, 1'b0, "read after reg_rst_n");
    reg_expect(ADDR_CONFIG, 32'h3, "CONFIG after reg_rst_n");
    first_access_after(1'b0, 1'b1, 1'b1, "write after reg_rst_n");
    first_access_after(1'b1, 1'b1, 1'b0, "read after both resets");
    check_register_map(32'h0, 32'h0, "after both resets");
    first_access_after(1'b1, 1'b1, 1'b1, "write after both resets");
    note("registers: first access after each reset checked");

    // Send bursts after the resets
    for (int i = 0; i < 2; i++) send_pair(i);
    drain(4000, "after resets");
    check_idle("registers", 32'h0);
  endtask

  // Reset the links mid-traffic
  task automatic link_reset(input bit reg_domain, input int next_case, input string what);
    logic [31:0] value;
    bit completed;

    note($sformatf("%s: reset with %0d pairs out, %0d burst and %0d estimate frames in", what, u_soft.pairs_out,
                   burst_done, est_done));
    u_reset.assert_clk();
    if (reg_domain) u_reset.assert_reg();

    // Offer frames during the reset
    #(1.0);
    for (int i = 0; i < 4; i++) send_pair((next_case + i) % set_bursts);
    #(199.0);
    u_reset.release_clk();
    if (reg_domain) u_reset.release_reg();

    // Read registers before new bursts finish
    u_host.access(1'b0, ADDR_CONFIG, '0, 1'b1, value, completed);
    if (!completed || value != 32'h0) fail($sformatf("%s: CONFIG %h after the reset", what, value));
    reg_expect(ADDR_BURSTS, 32'h0, {what, ", BURSTS after the reset"});
    reg_expect(ADDR_ERASED, 32'h0, {what, ", ERASED after the reset"});
    reg_read(ADDR_STATUS, value);
    if (!status_matches(value, value & STATUS_BUSY)) fail($sformatf("%s: STATUS %h after the reset, expected %s", what, value,
                                                                   status_wanted(value & STATUS_BUSY)));
    drain(40000, what);
    check_idle(what, 32'h0);
    write_shift(1);
  endtask

  task automatic run_resets_link();
    int next_case = 0;
    int pulses = 0;
    bit traffic_done;
    logic [31:0] value;
    bit completed;

    load_set("mixed");
    write_shift(1);

    // Reset with estimates ahead
    for (int round = 0; round < 4; round++) begin
      u_soft.set_ready(60 + draw(41), 0, 1);
      u_burst.set_gaps(20, 20);
      u_est.set_gaps(0, 1);
      for (int i = 0; i < 8; i++) u_est.push((next_case + i) % set_bursts, EST_WORDS);
      for (int i = 0; i < 6; i++) begin
        if (round == 3 && i == 1) u_burst.push((next_case + i) % set_bursts, 50);
        else u_burst.push((next_case + i) % set_bursts, BURST_WORDS);
      end
      next_case += 8;
      while (u_soft.pairs_out < 1 + round % 2) @(negedge clk);
      wait_cycles(draw(300));
      #(draw(7000) / 1000.0);
      link_reset(1'b0, next_case, $sformatf("rst_n round %0d", round));
      next_case += 4;
    end
    note("resets: rst_n alone in traffic checked");

    // Reset the register port alone
    random_profile("reg_rst_n in traffic");
    for (int i = 0; i < 10; i++) send_pair((next_case + i) % set_bursts);
    next_case += 10;
    traffic_done = 0;
    fork
      begin
        drain(40000, "reg_rst_n in traffic");
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          fork
            begin
              u_host.access(1'b0, draw(2) == 0 ? ADDR_CONFIG : ADDR_ID, '0, 1'b0, value, completed);
            end
            begin
              #(draw(600) + draw(1000) / 1000.0);
              if (!traffic_done) begin
                u_reset.pulse(1'b0, 1'b1);
                pulses++;
              end
            end
          join
          u_host.access(1'b0, ADDR_CONFIG, '0, 1'b1, value, completed);
          if (!completed || value != 32'h1) fail($sformatf("CONFIG %h after reg_rst_n in traffic", value));
          wait_cycles(draw(200));
        end
      end
    join
    check_idle("reg_rst_n in traffic", 32'h0);
    reg_expect(ADDR_CONFIG, 32'h1, "CONFIG after reg_rst_n in traffic");
    note($sformatf("resets: %0d reg_rst_n pulses in traffic left %0d pairs unaffected", pulses, u_soft.pairs_out));

    // Reset both domains
    for (int round = 0; round < 2; round++) begin
      random_profile($sformatf("both resets round %0d", round));
      for (int i = 0; i < 6; i++) send_pair((next_case + i) % set_bursts);
      next_case += 6;
      while (u_soft.pairs_out < 1) @(negedge clk);
      wait_cycles(draw(400));
      #(draw(7000) / 1000.0);
      link_reset(1'b1, next_case, $sformatf("both resets round %0d", round));
      next_case += 4;
    end
    note("resets: both resets together in traffic checked");
  endtask

  // Reset across one handshake
  task automatic port_case(input int kind, input bit write, input int step, input int variant, input int handshake);
    bit clk_domain = kind != 1;
    bit reg_domain = kind != 0;
    logic [5:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] config_now;
    logic [31:0] status_now;
    bit completed;
    bit before_ack;
    bit in_window;
    real phases[4] = '{0.1, 0.35, 0.6, 0.85};
    real reset_time;
    string what;

    what = $sformatf("%s during a %s, cycle %0d of %0d, phase %0d", reset_name(kind),
                     choice(write, "write", "read"), step, handshake, variant);

    // Set a known state
    reg_write(ADDR_CONFIG, 32'h5);
    reg_read(ADDR_STATUS, status);
    if ((status & ~STATUS_SOFT_STALL) != (STATUS_BURST_ERR | STATUS_EST_ERR)) set_status_errors();
    if (write) begin
      address = variant % 2 == 0 ? ADDR_CONFIG : ADDR_STATUS;
      value = variant % 2 == 0 ? 32'hffff_fffb : STATUS_BURST_ERR;
    end else begin
      address = variant % 2 == 0 ? ADDR_CONFIG : ADDR_ID;
      value = '0;
    end

    // Interrupt an access
    @(negedge reg_clk);
    fork
      u_host.access(write, address, value, 1'b1, data, completed);
      begin
        #(REG_PERIOD * step + 9.0 * variant);
        @(posedge clk);
        #(period_ns * phases[variant]);
        reset_time = $realtime;
        u_reset.pulse(clk_domain, reg_domain);
      end
    join
    before_ack = u_host.reset_before_ack;
    in_window = u_host.ack_in_window;
    what = $sformatf("%s (request at %0.1f ns, reset from %0.1f ns, acknowledge seen at %0.1f ns)", what, u_host.request_time,
                     reset_time, completed ? u_host.ack_time : 0.0);

    // Check what it left
    if (completed && !write) begin
      if (address == ADDR_ID && data != id_expected) fail($sformatf("%s: read of ID gives %h", what, data));
      if (address == ADDR_CONFIG && data != (before_ack ? 32'h0 : 32'h5) && !(in_window && data == 32'h5)) begin
        fail($sformatf("%s: read of CONFIG gives %h%s", what, data, choice(before_ack, ", made after the reset", "")));
      end
    end
    if (completed && write && address == ADDR_CONFIG && before_ack) begin
      reg_read(ADDR_CONFIG, config_now);
      if (config_now != 32'hb && !(in_window && config_now == 32'h0)) begin
        fail($sformatf("%s, CONFIG written across the reset: reads %h", what, config_now));
      end
    end

    // Follow up at once
    if (write) begin
      u_host.access(1'b1, ADDR_CONFIG, 32'h6, u_host.idle(), data, completed);
      if (!completed) fail({what, ": follow-up write did not complete"});
      config_now = 32'h6;
    end else begin
      config_now = clk_domain ? 32'h0 : 32'h5;
      u_host.access(1'b0, address == ADDR_ID ? ADDR_CONFIG : ADDR_ID, '0, u_host.idle(), data, completed);
      if (!completed) fail({what, ": follow-up read did not complete"});
      if (address == ADDR_ID && data != config_now) fail($sformatf("%s: follow-up read of CONFIG gives %h", what, data));
      if (address == ADDR_CONFIG && data != id_expected) fail($sformatf("%s: follow-up read of ID gives %h", what, data));
    end

    // Check every other register
    status_now = clk_domain ? 32'h0 : STATUS_BURST_ERR | STATUS_EST_ERR;
    reg_read(ADDR_STATUS, status);
    if (write && address == ADDR_STATUS && !clk_domain && ((status & ~STATUS_SOFT_STALL) == STATUS_EST_ERR)) begin
      status_now = STATUS_EST_ERR;
    end
    if (!status_matches(status, status_now)) fail($sformatf("%s: STATUS %h, expected %s", what, status, status_wanted(status_now)));
    reg_expect(ADDR_CONFIG, config_now, {what, ", CONFIG"});
    reg_expect(ADDR_ID, id_expected, {what, ", ID"});
    check_counters(what);
    reg_expect(6'h3f, 32'h0, {what, ", unlisted address"});
  endtask

  task automatic run_resets_port();
    logic [31:0] data;
    bit completed;
    real start;
    int handshake[2];
    int cases = 0;

    load_set("mixed");
    u_soft.set_ready(100, 0, 1);

    // Time undisturbed handshakes
    for (int write = 0; write < 2; write++) begin
      @(negedge reg_clk);
      start = $realtime;
      u_host.access(write[0], ADDR_CONFIG, 32'h5, 1'b1, data, completed);
      handshake[write] = int'(($realtime - start) / REG_PERIOD + 0.999);
      note($sformatf("resets: a %s handshake takes %0d reg_clk cycles", choice(write[0], "write", "read"), handshake[write]));
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step <= handshake[write] + 1; step++) begin
          for (int variant = 0; variant < 4; variant++) begin
            port_case(kind, write[0], step, variant, handshake[write]);
            cases++;
          end
        end
        note($sformatf("resets: %s swept over every cycle of a %s, %0d cases so far",
                       reset_name(kind), choice(write[0], "write", "read"), cases));
      end
    end
  endtask

  // Reset from random states

  task automatic run_resets_random();
    int shifts[4] = '{0, 1, 3, 10};
    int next_case = 0;
    bit stop_registers;
    logic [31:0] errors;
    int kind;
    int length;
    logic [31:0] value;
    bit completed;
    real offset;

    load_set("mixed");
    write_shift(1);
    for (int iteration = 0; iteration < 12; iteration++) begin
      kind = draw(4);
      length = 200 + draw(3000);
      random_profile($sformatf("random state %0d", iteration));
      for (int i = 0; i < 8; i++) begin
        if (draw(6) == 0) send_pair((next_case + i) % set_bursts, 1 + draw(300), EST_WORDS);
        else if (draw(6) == 0) send_pair((next_case + i) % set_bursts, BURST_WORDS, 1 + draw(30));
        else send_pair((next_case + i) % set_bursts);
      end
      next_case += 8;

      // Access registers alongside
      stop_registers = 0;
      fork
        begin
          while (!stop_registers) begin
            case (draw(3))
              0: u_host.access(1'b1, ADDR_CONFIG, 32'(shifts[draw(4)]), 1'b0, value, completed);
              1: u_host.access(1'b0, ADDR_CONFIG, '0, 1'b0, value, completed);
              default: begin
                u_host.access(1'b0, ADDR_ID, '0, 1'b0, value, completed);
                if (completed && value != id_expected) fail($sformatf("random state: ID reads %h", value));
              end
            endcase
            wait_cycles(draw(100));
          end
        end
        begin
          wait_cycles(length);
          #(draw(7000) / 1000.0);
          case (kind)
            0: begin
              note($sformatf("random state %0d: rst_n after %0d cycles%s", iteration, length, access_state()));
              u_reset.pulse(1'b1, 1'b0);
            end
            1: begin
              note($sformatf("random state %0d: reg_rst_n after %0d cycles%s", iteration, length, access_state()));
              u_reset.pulse(1'b0, 1'b1);
            end
            2: begin
              note($sformatf("random state %0d: both resets after %0d cycles%s", iteration, length, access_state()));
              u_reset.pulse(1'b1, 1'b1);
            end
            default: begin
              offset = draw(150000) / 1000.0;
              note($sformatf("random state %0d: overlapping resets after %0d cycles, %0.3f ns apart%s", iteration, length, offset,
                             access_state()));
              if (draw(2) == 0) begin
                u_reset.assert_clk();
                #(offset);
                u_reset.assert_reg();
                #(200.0 - offset);
                u_reset.release_clk();
                #(offset);
                u_reset.release_reg();
              end else begin
                u_reset.assert_reg();
                #(offset);
                u_reset.assert_clk();
                #(200.0 - offset);
                u_reset.release_reg();
                #(offset);
                u_reset.release_clk();
              end
            end
          endcase
          if (kind != 1) begin
            for (int i = 0; i < 3; i++) send_pair((next_case + i) % set_bursts);
            next_case += 3;
          end
          wait_cycles(draw(200));
          stop_registers = 1;
        end
      join

      // Drain and check registers
      drain(40000, "random state");
      if (kind != 1) begin
        burst_bad_mark = 0;
        est_bad_mark = 0;
      end
      errors = 0;
      if (u_burst.bad_frames > burst_bad_mark) errors |= STATUS_BURST_ERR;
      if (u_est.bad_frames > est_bad_mark) errors |= STATUS_EST_ERR;
      expect_status_clear(errors, $sformatf("random state %0d", iteration));
      burst_bad_mark = u_burst.bad_frames;
      est_bad_mark = u_est.bad_frames;
      write_shift(shifts[draw(4)]);
      note($sformatf("random state %0d: %0d pairs checked since the last clk reset", iteration, u_soft.pairs_out));
    end
  endtask

  // Run the directed sets

  task automatic run_directed();
    string sets[4] = '{"noisefree", "singlepath", "agree", "saturate"};
    int shifts[4] = '{0, 1, 3, 10};
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    foreach (sets[s]) begin
      load_set(sets[s]);
      foreach (shifts[k]) begin
        write_shift(shifts[k]);
        for (int i = 0; i < set_bursts; i++) send_pair(i);
        drain(set_bursts * 1500, sets[s]);
        note($sformatf("directed: %s at SOFT_SHIFT %0d checked", sets[s], shifts[k]));
      end
    end
    check_idle("directed", 32'h0);
  endtask

  // Exercise STATUS.SOFT_STALL

  // Offer an erased burst, whose words leave one a cycle while the decoder is ready
  task automatic start_stream(input string what);
    int waited = 0;
    send_pair(0, 1, EST_WORDS);
    while (!soft_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail($sformatf("%s: no soft word offered %0d cycles after an erased pair", what, waited));
    end
  endtask

  // Hold the word offered in a given cycle
  task automatic hold_at(input logic [31:0] target);
    u_soft.hold_cycle = target;
    u_soft.hold_armed = 1;
  endtask

  // Wait until the held cycle has passed and report whether it held a word
  task automatic hold_done(output bit held);
    while (cycle <= u_soft.hold_cycle) begin
      @(negedge clk);
      #2;
    end
    u_soft.hold_armed = 0;
    held = u_soft.last_hold == int'(u_soft.hold_cycle);
  endtask

  // Hold the next word offered
  // soft_valid is read just after a rising edge, so that the decoder's ready for the same cycle is not yet driven.
  task automatic hold_next_word(input string what);
    bit held;
    int waited = 0;
    do begin
      @(posedge clk);
      #0.5;
      waited++;
      if (waited > 4000) fail($sformatf("%s: no soft word offered in %0d cycles", what, waited));
    end while (!soft_valid);
    hold_at(cycle);
    hold_done(held);
    if (!held) fail($sformatf("%s: the word offered in cycle %0d was not held", what, u_soft.hold_cycle));
  endtask

  // Hold one word of an erased burst and let the rest go
  task automatic hold_one_word(input string what);
    start_stream(what);
    hold_next_word(what);
    drain(2000, what);
  endtask

  // Read STATUS and hold the model to what the test means to show
  task automatic soft_stall_expect(input logic [31:0] others, input bit want, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (stall_model.present && stall_expected() != int'(want)) begin
      fail($sformatf("%s: bench error, the model gives SOFT_STALL %0d where the test expects %0d", what, stall_expected(), want));
    end
    if (!status_matches(value, others)) fail($sformatf("%s: STATUS reads %h, expected %s", what, value, status_wanted(others)));
  endtask

  // Predict the access cycle of a settled request raised now, from the clock edges
  real clk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  // Find the second reg_clk edge to sample a request raised now
  function automatic real second_sample();
    real first_rise = reg_phase + REG_PERIOD / 2.0;
    return first_rise + REG_PERIOD * $ceil(($realtime - first_rise) / REG_PERIOD) + REG_PERIOD;
  endfunction

  function automatic int expected_access();
    return int'(cycle) + int'($floor((second_sample() - clk_rise_time) / period_ns)) + 2;
  endfunction

  // Tell whether that reg_clk edge falls clear of the clk edges, so that the host can time the access
  function automatic bit sample_clear();
    real offset = second_sample() - clk_rise_time;
    offset -= period_ns * $floor(offset / period_ns);
    return offset > 0.5 && offset < period_ns - 0.5;
  endfunction

  // Sweep one held word across a STATUS read or a clearing write
  // The word is held from one cycle after the access cycle to four before it.
  task automatic stall_sweep(input bit write);
    logic [31:0] value;
    bit completed;
    bit held;
    int distance;
    bit access_timed;
    int access_cycle;
    int timed = 0;
    int counts[5] = '{0, 0, 0, 0, 0};
    string what = write ? "soft stall: clear swept across a held word" : "soft stall: read swept across a held word";

    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    for (int offset = 0; offset < 16; offset++) begin

      // Start from a clear bit
      reg_write(ADDR_STATUS, STATUS_BURST_ERR | STATUS_SOFT_STALL);
      soft_stall_expect(32'h0, 1'b0, {what, ", STATUS cleared"});

      // Request while the words stream, from a settled port
      start_stream(what);
      while ($realtime < u_host.quiet_from) @(negedge reg_clk);
      @(negedge reg_clk);
      #1;
      hold_at(32'(expected_access() - offset % 6 + 1));
      u_host.access(write, ADDR_STATUS, STATUS_SOFT_STALL, 1'b1, value, completed);
      if (!completed) fail({what, ": access did not complete"});
      access_timed = u_host.access_timed;
      access_cycle = u_host.access_cycle;
      if (!write && !status_matches(value, STATUS_BURST_ERR | (value & STATUS_BUSY))) begin
        fail($sformatf("%s, word held for cycle %0d, access in cycle %0d: STATUS reads %h, expected %s", what,
                       u_soft.hold_cycle, u_host.access_cycle, value, status_wanted(STATUS_BURST_ERR | (value & STATUS_BUSY))));
      end
      hold_done(held);
      drain(2000, what);

      // Read what a clear left once the words have gone
      if (write) begin
        wait_cycles(4);
        reg_read(ADDR_STATUS, value);
        if (!status_matches(value, STATUS_BURST_ERR)) begin
          fail($sformatf("%s, word held for cycle %0d, access in cycle %0d: STATUS reads %h, expected %s", what,
                         u_soft.hold_cycle, access_cycle, value, status_wanted(STATUS_BURST_ERR)));
        end
      end

      // Count the cases next to the access
      if (access_timed) timed++;
      if (access_timed && held) begin
        distance = access_cycle - int'(u_soft.hold_cycle);
        if (distance >= 0 && distance <= 3) counts[distance]++;
      end
    end
    note($sformatf("%s: %0d of 16 accesses timed, word held 0, 1, 2 and 3 cycles before the access in %0d, %0d, %0d and %0d",
                   what, timed, counts[0], counts[1], counts[2], counts[3]));
    if (stall_model.present && (counts[1] == 0 || counts[2] == 0)) begin
      fail($sformatf("%s: no access came one and two cycles after a held word", what));
    end
  endtask

  task automatic status_after_reset(input bit clk_domain, input bit reg_domain, input logic [31:0] others, input bit want,
                                    input string what);
    logic [31:0] value;
    bit completed;
    u_reset.pulse(clk_domain, reg_domain);
    u_host.access(1'b0, ADDR_STATUS, '0, 1'b1, value, completed);
    if (!completed) fail({what, ": read after the reset did not complete"});
    if (stall_model.present && stall_expected() != int'(want)) begin
      fail($sformatf("%s: bench error, the model gives SOFT_STALL %0d where the test expects %0d", what, stall_expected(), want));
    end
    if (!status_matches(value, others)) fail($sformatf("%s: first STATUS read after the reset gives %h, expected %s", what,
                                                       value, status_wanted(others)));
  endtask

  // Hold a word in the middle of good bursts
  task automatic hold_in_traffic(input int next_case, input string what);
    for (int i = 0; i < 4; i++) send_pair((next_case + i) % set_bursts);
    while (u_soft.pairs_out < 1) @(negedge clk);
    hold_next_word(what);
    wait_cycles(draw(200));
  endtask

  task automatic run_soft_stall();
    logic [31:0] value;
    bit completed;

    load_set("mixed");
    write_shift(1);
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    reg_expect(ADDR_ID, id_expected, "ID");
    soft_stall_expect(32'h0, 1'b0, "soft stall: after power-on");
    note($sformatf("soft stall: design version %h, SOFT_STALL %s", id_expected[15:8],
                   choice(stall_model.present, "present", "absent")));

    // Set delay, and a set meeting a clear
    stall_sweep(1'b0);
    stall_sweep(1'b1);

    // Clear with a one in bit 3 alone
    hold_one_word("soft stall: word held for the clears");
    reg_write(ADDR_STATUS, STATUS_BURST_ERR);
    soft_stall_expect(32'h0, 1'b1, "soft stall: after a write of 0 to bit 3");
    reg_write(ADDR_STATUS, 32'hffff_fff7);
    soft_stall_expect(32'h0, 1'b1, "soft stall: after a write of every other bit");
    reg_write(ADDR_STATUS, STATUS_SOFT_STALL);
    soft_stall_expect(32'h0, 1'b0, "soft stall: after a write of 1 to bit 3");
    note("soft stall: cleared by a one in bit 3 only");

    // Read in the first cycle after each reset
    hold_one_word("soft stall: word held before rst_n");
    @(negedge reg_clk);
    #(3.0 + draw(30));
    status_after_reset(1'b1, 1'b0, 32'h0, 1'b0, "soft stall: rst_n alone");
    write_shift(1);
    hold_one_word("soft stall: word held before reg_rst_n");
    @(negedge reg_clk);
    #(3.0 + draw(30));
    status_after_reset(1'b0, 1'b1, STATUS_BURST_ERR, 1'b1, "soft stall: reg_rst_n alone");
    @(negedge reg_clk);
    #(3.0 + draw(30));
    status_after_reset(1'b1, 1'b1, 32'h0, 1'b0, "soft stall: both resets");
    write_shift(1);
    note("soft stall: first read after each reset checked");

    // Reset the register port alone in traffic
    hold_in_traffic(0, "soft stall: reg_rst_n in traffic");
    u_reset.pulse(1'b0, 1'b1);
    u_host.access(1'b0, ADDR_STATUS, '0, 1'b1, value, completed);
    if (!completed) fail("soft stall: read after reg_rst_n in traffic did not complete");
    if (stall_model.present && stall_expected() != 1) fail("soft stall: bench error, the model lost the held word");
    if (!status_matches(value, value & STATUS_BUSY)) begin
      fail($sformatf("soft stall: STATUS %h after reg_rst_n in traffic, expected %s", value, status_wanted(value & STATUS_BUSY)));
    end
    drain(20000, "soft stall: reg_rst_n in traffic");
    check_idle("soft stall: reg_rst_n in traffic", 32'h0);
    note("soft stall: kept through reg_rst_n in traffic");

    // Reset the clk domain alone in traffic
    hold_in_traffic(4, "soft stall: rst_n in traffic");
    u_reset.assert_clk();
    #(1.0);
    for (int i = 0; i < 2; i++) send_pair((8 + i) % set_bursts);
    #(199.0);
    u_reset.release_clk();
    u_host.access(1'b0, ADDR_STATUS, '0, 1'b1, value, completed);
    if (!completed) fail("soft stall: read after rst_n in traffic did not complete");
    if (stall_model.present && stall_expected() != 0) fail("soft stall: bench error, the model kept a word held before rst_n");
    if (!status_matches(value, value & STATUS_BUSY)) begin
      fail($sformatf("soft stall: STATUS %h after rst_n in traffic, expected %s", value, status_wanted(value & STATUS_BUSY)));
    end
    drain(20000, "soft stall: rst_n in traffic");
    check_idle("soft stall: rst_n in traffic", 32'h0);
    note("soft stall: cleared by rst_n in traffic");
  endtask

  // Hold a bad frame at the pin of a full store

  function automatic int frames_in(input bit estimates);
    return estimates ? est_done : burst_done;
  endfunction

  function automatic int words_in(input bit estimates);
    return estimates ? u_est.words_taken : u_burst.words_taken;
  endfunction

  task automatic push_frame(input bit estimates, input int case_index, input int length);
    if (estimates) u_est.push(case_index, length);
    else u_burst.push(case_index, length);
  endtask

  // Check that a link has taken exactly the words that fill its store and one more
  task automatic check_held(input bit estimates, input int words, input string what);
    string link = estimates ? "estimate" : "burst";
    if (words_in(estimates) != words) fail($sformatf("%s: %0d %s words taken, expected %0d with the store full and one word held",
                                                     what, words_in(estimates), link, words));
    if (estimates ? est_ready : burst_ready) fail($sformatf("%s: %s_ready high with the store full and one word held", what,
                                                           estimates ? "est" : "burst"));
  endtask

  task automatic held_frame(input bit estimates);
    string what = estimates ? "held estimate frame" : "held burst frame";
    int slots = estimates ? QUEUE_SLOTS : RAW_SLOTS;
    int length = estimates ? EST_WORDS : BURST_WORDS;
    int partner_length = estimates ? BURST_WORDS : EST_WORDS;
    logic [31:0] error = estimates ? STATUS_EST_ERR : STATUS_BURST_ERR;
    int first = frames_in(estimates);
    int words = words_in(estimates) + slots * length + 1;
    int access;
    int word_cycle = -1;
    int waited = 0;
    logic [31:0] value;
    bit completed;

    // Fill the store with good frames
    for (int i = 0; i < slots; i++) push_frame(estimates, i, length);
    while (frames_in(estimates) < first + slots) begin
      @(negedge clk);
      waited++;
      if (waited > slots * 400) fail($sformatf("%s: store not filled after %0d cycles", what, waited));
    end

    // Time a read three cycles after the one-word frame is taken
    // A settled read is predicted from the clock edges. The frame is pushed four cycles ahead of its access cycle, so
    // the driver offers it in the next cycle and the block takes it at the end of that cycle.
    while ($realtime < u_host.quiet_from) @(negedge reg_clk);
    do begin
      @(negedge reg_clk);
      #1;
    end while (!sample_clear());
    access = expected_access();
    fork
      u_host.access(1'b0, ADDR_STATUS, '0, 1'b1, value, completed);
      begin
        while (int'(cycle) < access - 4) @(negedge clk);
        #1;
        push_frame(estimates, slots, 1);
        repeat (10) begin
          if (frames_in(estimates) > first + slots) break;
          @(negedge clk);
          #1;
        end
        word_cycle = int'(cycle) - 1;
      end
    join
    if (!completed) fail({what, ": STATUS read did not complete"});
    if (frames_in(estimates) != first + slots + 1) fail({what, ": one-word frame not taken"});
    if (!u_host.access_timed || u_host.access_cycle != word_cycle + 3) begin
      fail($sformatf("%s: bench error, STATUS read %s cycle %0d, not three cycles after the word taken in cycle %0d", what,
                     choice(u_host.access_timed, "in", "not timed, predicted"), u_host.access_timed ? u_host.access_cycle : access,
                     word_cycle));
    end
    check_held(estimates, words, what);
    if (!status_matches(value, error | STATUS_BUSY)) begin
      fail($sformatf("%s: STATUS reads %h three cycles after the bad frame's word was taken in cycle %0d, expected %s", what,
                     value, word_cycle, status_wanted(error | STATUS_BUSY)));
    end
    note($sformatf("%s: error bit seen by the read three cycles after its last word", what));

    // Clear the bit while the word is still held
    wait_cycles(100);
    check_held(estimates, words, what);
    status_expect(error | STATUS_BUSY, {what, ", 100 cycles later"});
    reg_write(ADDR_STATUS, error);
    status_expect(STATUS_BUSY, {what, ", after clearing"});
    check_held(estimates, words, what);
    note($sformatf("%s: bit cleared with the word still held", what));

    // Send the partners, so that the held frame enters the store and its pair is erased
    for (int i = 0; i <= slots; i++) push_frame(!estimates, i, partner_length);
    drain((slots + 1) * 1000, what);
    check_idle({what, " after its erased pair"}, 32'h0);
    note($sformatf("%s: %0d good pairs and the erased pair sent, no second error", what, slots));
  endtask

  task automatic run_held_frame();
    load_set("mixed");
    u_soft.set_ready(100, 0, 1);
    set_gaps(0, 1);
    held_frame(1'b0);
    held_frame(1'b1);
  endtask

  // Keep an erased pair's slots until its last word is taken

  // Report a ready that rose before the pair's last word was taken
  task automatic check_rise(input string name, input bit ready, input int last, input int pair, input string what);
    if (!ready || (last >= 0 && int'(cycle) > last)) return;
    fail($sformatf("%s: %s high in cycle %0d, before erased pair %0d's last soft word was taken (%0d of %0d words taken by the end of that cycle)",
                   what, name, cycle, pair, last >= 0 ? SOFT_WORDS : u_soft.word, SOFT_WORDS));
  endtask

  // Stall the decoder with four erased pairs in the block, then take one soft word every period cycles
  task automatic erased_slots(input int period, output int rise);
    string what = $sformatf("erased slots, decoder ready every %0d cycles", period);
    int burst_words = u_burst.words_taken + RAW_SLOTS * ERASED_BURST_WORDS + 1;
    int est_words = u_est.words_taken + QUEUE_SLOTS * EST_WORDS + 1;
    int pair = u_soft.pairs_out;
    int soft_words = u_soft.words_taken;
    int last = -1;
    int burst_rise = -1;
    int est_rise = -1;
    int waited = 0;

    // Fill both stores behind a stalled decoder, seven erased pairs ahead of three good ones
    u_soft.set_ready(0, 0, 1);
    set_gaps(0, 1);
    for (int i = 0; i < 10; i++) begin
      u_burst.push(i, i < 7 ? ERASED_BURST_WORDS : BURST_WORDS);
      u_est.push(i, EST_WORDS);
    end
    while (u_burst.words_taken < burst_words || u_est.words_taken < est_words) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("%s: stores not filled after %0d cycles", what, waited));
    end
    wait_cycles(20);
    check_held(1'b0, burst_words, what);
    check_held(1'b1, est_words, what);
    if (u_soft.words_taken != soft_words) fail($sformatf("%s: soft words taken while the decoder was stalled", what));
    note($sformatf("%s: both stores full behind four erased pairs", what));

    // Watch both ready outputs cycle by cycle
    u_soft.set_ready_period(period);
    waited = 0;
    while (last < 0 || burst_rise < 0 || est_rise < 0) begin
      @(negedge clk);
      #2;
      if (last < 0 && u_soft.pairs_out > pair) begin
        last = int'(u_soft.finish_cycle[pair % HISTORY_SIZE]) - 1;
        if (u_burst.words_taken != burst_words || u_est.words_taken != est_words) begin
          fail($sformatf("%s: %0d burst and %0d estimate words taken before erased pair %0d's last soft word", what,
                         u_burst.words_taken - burst_words, u_est.words_taken - est_words, pair));
        end
      end
      check_rise("burst_ready", burst_ready, last, pair, what);
      check_rise("est_ready", est_ready, last, pair, what);
      if (burst_ready && burst_rise < 0) burst_rise = int'(cycle);
      if (est_ready && est_rise < 0) est_rise = int'(cycle);
      waited++;
      if (waited > (SOFT_WORDS + 20) * period + 100) begin
        fail($sformatf("%s: burst_ready and est_ready not both high again %0d cycles after the decoder started", what, waited));
      end
    end

    // Measure the rise after the last word's transfer cycle
    note($sformatf("%s: last word of erased pair %0d taken in cycle %0d, burst_ready high again %0d and est_ready %0d cycles later",
                   what, pair, last, burst_rise - last, est_rise - last));
    rise = burst_rise > est_rise ? burst_rise - last : est_rise - last;
    if (burst_rise - last != ERASED_READY_CYCLES || est_rise - last != ERASED_READY_CYCLES) begin
      fail($sformatf("%s: burst_ready and est_ready high again %0d and %0d cycles after the last word's transfer cycle, expected %0d", what,
                     burst_rise - last, est_rise - last, ERASED_READY_CYCLES));
    end

    // Let the rest go
    u_soft.set_ready(100, 0, 1);
    drain(10 * 1000, what);
    expect_status_clear(STATUS_BURST_ERR, what);
    note($sformatf("%s: seven erased and three good pairs checked", what));
  endtask

  task automatic run_erased_slots();
    int rise;
    int latest = 0;
    load_set("mixed");
    erased_slots(10, rise);
    latest = rise;
    erased_slots(1, rise);
    if (rise > latest) latest = rise;
    $display("FIGURE erased_ready_cycles %0d", latest);
  endtask

  // Select and run the tests

  // Watchdog of each test, 0 for an unknown name
  function automatic real watchdog_for(input string name);
    case (name)
      "workload": return 400_000.0;
      "latency": return 150_000.0;
      "random": return 800_000.0;
      "ahead": return 900_000.0;
      "framing": return 900_000.0;
      "registers": return 900_000.0;
      "resets_link": return 900_000.0;
      "resets_port": return 3_000_000.0;
      "resets_random": return 1_500_000.0;
      "directed": return 400_000.0;
      "soft_stall": return 400_000.0;
      "held_frame": return 200_000.0;
      "erased_slots": return 200_000.0;
      default: return 0.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "ahead": run_ahead();
      "framing": run_framing();
      "registers": run_registers();
      "resets_link": run_resets_link();
      "resets_port": run_resets_port();
      "resets_random": run_resets_random();
      "directed": run_directed();
      "soft_stall": run_soft_stall();
      "held_frame": run_held_frame();
      "erased_slots": run_erased_slots();
      default: ;
    endcase
  endtask

  // Split +test at each plus sign
  function automatic void split_tests(input string names, ref string tests[$]);
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    real watchdog = 0.0;
    string tests[$];
    logic [31:0] value;
    bit completed;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rev=%s", revision));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!revision_known(revision)) fail($sformatf("unknown revision %s", revision));
    if (revision_rounds(revision)) soft_prefix = "round";
    id_expected = id_value(revision);
    stall_model.present = has_soft_stall(revision);
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
    void'(next_random(random_state));
    u_burst.random_state = random_state ^ 32'h1111_1111;
    u_est.random_state = random_state ^ 32'h2222_2222;
    u_soft.random_state = random_state ^ 32'h3333_3333;
    u_host.random_state = random_state ^ 32'h4444_4444;
    reg_phase = 1.0 + draw(38000) / 1000.0;

    // Sum the watchdogs of the tests named
    split_tests(test, tests);
    foreach (tests[i]) begin
      if (watchdog_for(tests[i]) == 0.0) fail($sformatf("unknown test '%s'", tests[i]));
      watchdog += watchdog_for(tests[i]);
    end
    note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns, NUM_STATES %0d", test, seed, period_ns,
                   reg_phase, eq_pkg::NUM_STATES));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(watchdog);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog));
      end
    join_none

    u_reset.power_on();
    u_host.access(1'b0, ADDR_ID, '0, 1'b1, power_on_id, power_on_done);
    if (!power_on_done || power_on_id != id_expected) fail($sformatf("ID reads %h after power-on", power_on_id));

    foreach (tests[i]) begin

      // Start each later test from both resets
      if (i > 0) begin
        wait_cycles(200);
        note($sformatf("%s done, both resets before %s", tests[i - 1], tests[i]));
        u_reset.pulse(1'b1, 1'b1);
        u_host.access(1'b0, ADDR_ID, '0, 1'b1, value, completed);
        if (!completed || value != id_expected) fail($sformatf("ID reads %h after the resets before %s", value, tests[i]));
      end
      run_test(tests[i]);
    end

    // Wait for stray words
    wait_cycles(200);
    note($sformatf("%s: %0d good and %0d erased bursts checked since the last clk reset, %0d register accesses", test,
                   u_soft.good_count, u_soft.erased_count, u_host.accesses));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
