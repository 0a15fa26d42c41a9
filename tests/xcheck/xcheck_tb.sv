// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.30;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int BURST_WORDS = 156;
  localparam int ESTIMATE_WORDS = 13;
  localparam int SOFT_WORDS = 116;
  localparam int IDLE_CYCLES = 200;
  localparam int DRAIN_CYCLES = 3000;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        burst_valid = 1'b0;
  logic        burst_ready;
  logic [47:0] burst_data = '0;
  logic        burst_last = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [63:0] est_data = '0;
  logic        est_last = 1'b0;
  logic        soft_valid;
  logic        soft_ready = 1'b1;
  logic [15:0] soft_data;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  edge_eq dut (.*);

  // Clocks
  // The register clock starts a quarter period late, so that its edges do not line up with the main clock's.
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(REG_CLK_PERIOD / 4.0);
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  // Test case
  // +expected=FILE names the case's file of expected soft words, for another SOFT_SHIFT or the ECO revision.
  string case_dir;
  string expected_file = "soft_s0.hex";
  localparam int MAX_BURSTS = 32;
  int bursts_in_case;
  logic [47:0] bursts [MAX_BURSTS * BURST_WORDS];
  logic [63:0] estimates [MAX_BURSTS * ESTIMATE_WORDS];
  logic [15:0] expected [MAX_BURSTS * SOFT_WORDS];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("XCHECK ERROR no +case=DIR given");
      $finish;
    end
    if (!$value$plusargs("bursts=%d", bursts_in_case) || bursts_in_case < 1 || bursts_in_case > MAX_BURSTS) begin
      $display("XCHECK ERROR +bursts=N missing or not 1 to %0d", MAX_BURSTS);
      $finish;
    end

    void'($value$plusargs("expected=%s", expected_file));

    // Read whole files, of which only the first frame is sent
    $readmemh({case_dir, "/bursts.hex"}, bursts, 0, bursts_in_case * BURST_WORDS - 1);
    $readmemh({case_dir, "/estimates.hex"}, estimates, 0, bursts_in_case * ESTIMATE_WORDS - 1);
    $readmemh({case_dir, "/", expected_file}, expected, 0, bursts_in_case * SOFT_WORDS - 1);
  end

  // Unknown outputs
  // Each value is held in a variable before the test, because Icarus can flag a known concatenation as unknown.
  bit armed = 1'b0;
  int unknowns = 0;
  int clk_samples = 0;
  int reg_samples = 0;
  bit reading = 1'b0;

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) $display("xcheck: %0.1f ns %s is %s", $realtime, name, value);
  endtask

  // Sample the clk outputs mid-cycle
  always @(negedge clk) begin
    logic        bit_value;
    logic [15:0] soft_value;
    if (armed) begin
      clk_samples++;
      bit_value = burst_ready;
      if (^bit_value === 1'bx) unknown("burst_ready", $sformatf("%b", bit_value));
      bit_value = est_ready;
      if (^bit_value === 1'bx) unknown("est_ready", $sformatf("%b", bit_value));
      bit_value = soft_valid;
      if (^bit_value === 1'bx) unknown("soft_valid", $sformatf("%b", bit_value));
      soft_value = soft_data;
      if (bit_value === 1'b1 && ^soft_value === 1'bx)
        unknown("soft_data while soft_valid", $sformatf("%h", soft_value));
    end
  end

  // Sample the register outputs mid-cycle
  always @(negedge reg_clk) begin
    logic        bit_value;
    logic [31:0] read_value;
    if (armed) begin
      reg_samples++;
      bit_value = reg_ack;
      if (^bit_value === 1'bx) unknown("reg_ack", $sformatf("%b", bit_value));
      read_value = reg_rdata;
      if (bit_value === 1'b1 && reading && ^read_value === 1'bx)
        unknown("reg_rdata while reg_ack after a read", $sformatf("%h", read_value));
    end
  end

  // Soft words
  int soft_count = 0;
  int soft_mismatches = 0;

  always @(posedge clk) begin
    if (armed && soft_valid === 1'b1 && soft_ready === 1'b1) begin
      if (soft_count < SOFT_WORDS && soft_data !== expected[soft_count]) begin
        soft_mismatches++;
        if (soft_mismatches <= REPORT_LIMIT)
          $display("xcheck: soft word %0d is %h, expected %h", soft_count, soft_data, expected[soft_count]);
      end
      soft_count++;
    end
  end

  // Decoder back-pressure, one cycle in five
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    soft_ready <= #1 (cycle % 5 != 0);
  end

  // Estimate frame
  task automatic send_estimate();
    for (int word = 0; word < ESTIMATE_WORDS; word++) begin
      est_valid <= #1 1'b1;
      est_data <= #1 estimates[word];
      est_last <= #1 (word == ESTIMATE_WORDS - 1);
      do @(posedge clk); while (est_ready !== 1'b1);
    end
    est_valid <= #1 1'b0;
    est_last <= #1 1'b0;
  endtask

  // Burst frame
  task automatic send_burst();
    for (int word = 0; word < BURST_WORDS; word++) begin
      burst_valid <= #1 1'b1;
      burst_data <= #1 bursts[word];
      burst_last <= #1 (word == BURST_WORDS - 1);
      do @(posedge clk); while (burst_ready !== 1'b1);
    end
    burst_valid <= #1 1'b0;
    burst_last <= #1 1'b0;
  endtask

  // Register read, four-phase
  task automatic read_register(input logic [5:0] address, output logic [31:0] value, output bit done);
    done = 1'b0;
    @(posedge reg_clk);
    reg_addr <= #1 address;
    reg_we <= #1 1'b0;
    reg_req <= #1 1'b1;
    reading = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50 && !done; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) done = 1'b1;
    end
    value = reg_rdata;
    reg_req <= #1 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && reg_ack !== 1'b0; wait_cycles++) @(posedge reg_clk);
    reading = 1'b0;
  endtask

  // Register write, four-phase
  task automatic write_register(input logic [5:0] address, input logic [31:0] value, output bit done);
    done = 1'b0;
    @(posedge reg_clk);
    reg_addr <= #1 address;
    reg_wdata <= #1 value;
    reg_we <= #1 1'b1;
    reg_req <= #1 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50 && !done; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) done = 1'b1;
    end
    reg_req <= #1 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && reg_ack !== 1'b0; wait_cycles++) @(posedge reg_clk);
    reg_we <= #1 1'b0;
  endtask

  // Sequence
  logic [31:0] id_value;
  bit id_done;
  int version;
  bit soft_stall;
  bit clear_done;
  int soft_shift;
  logic [31:0] config_value;
  bit config_done;
  int failures = 0;

  // Read STATUS and compare it with a known value
  task automatic expect_status(input logic [31:0] want, input string when);
    logic [31:0] value;
    bit done;
    read_register(6'h02, value, done);
    if (!done) begin
      $display("xcheck: reg_ack never rose for a read of STATUS %s", when);
      failures++;
    end else if (value !== want) begin
      $display("xcheck: STATUS reads %h %s, expected %h", value, when, want);
      failures++;
    end else begin
      $display("xcheck: %0.1f ns STATUS read as %h %s", $realtime, value, when);
    end
  endtask

  initial begin

    // Run both clocks with every flop unknown
    // The odd 1.3 ns puts the reset's assertion between the edges of both clocks.
    #(3.0 * REG_CLK_PERIOD + 1.3);
    $display("xcheck: %0.1f ns asserting both resets for %0.0f ns", $realtime, RESET_LENGTH);

    // Assert both resets for the minimum length
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1.0;
    armed = 1'b1;
    #(RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("xcheck: %0.1f ns resets released", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0.1f ns idle for %0d cycles", $realtime, IDLE_CYCLES);

    // Register read
    read_register(6'h00, id_value, id_done);
    if (!id_done) begin
      $display("xcheck: reg_ack never rose for a read of ID");
      failures++;
    end else begin
      $display("xcheck: %0.1f ns ID read as %h", $realtime, id_value);
    end

    // Check the design version when +version=N is given
    if ($value$plusargs("version=%h", version) && id_done && id_value[15:8] !== 8'(version)) begin
      $display("xcheck: ID gives design version %h, expected %h", id_value[15:8], 8'(version));
      failures++;
    end

    // STATUS after reset, with SOFT_STALL when +soft_stall is given
    soft_stall = $test$plusargs("soft_stall");
    if (soft_stall) expect_status(32'h0, "after reset");

    // Set SOFT_SHIFT when +soft_shift=N is given, and read it back
    if ($value$plusargs("soft_shift=%d", soft_shift)) begin
      write_register(6'h01, soft_shift, config_done);
      if (config_done) read_register(6'h01, config_value, config_done);
      if (!config_done) begin
        $display("xcheck: reg_ack never rose for an access of CONFIG");
        failures++;
      end else if (config_value !== soft_shift) begin
        $display("xcheck: CONFIG reads %h after a write of %0d", config_value, soft_shift);
        failures++;
      end else begin
        $display("xcheck: %0.1f ns SOFT_SHIFT set to %0d", $realtime, soft_shift);
      end
    end

    // One estimate and its burst
    send_estimate();
    $display("xcheck: %0.1f ns estimate sent", $realtime);
    send_burst();
    $display("xcheck: %0.1f ns burst sent", $realtime);

    // Drain the soft words
    for (int wait_cycles = 0; wait_cycles < DRAIN_CYCLES && soft_count < SOFT_WORDS; wait_cycles++) @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0.1f ns %0d soft words taken, %0d differ from the model", $realtime, soft_count, soft_mismatches);
    if (soft_count != SOFT_WORDS) begin
      $display("xcheck: expected %0d soft words", SOFT_WORDS);
      failures++;
    end
    if (soft_mismatches != 0) failures++;

    // The decoder held words back, so SOFT_STALL is set, and a write of 1 clears it
    if (soft_stall) begin
      expect_status(32'h8, "after the burst");
      write_register(6'h02, 32'h8, clear_done);
      if (!clear_done) begin
        $display("xcheck: reg_ack never rose for a write of STATUS");
        failures++;
      end
      expect_status(32'h0, "after clearing SOFT_STALL");
    end

    // Verdict
    $display("xcheck: %0d clk and %0d reg_clk cycles sampled, %0d unknown control values", clk_samples, reg_samples, unknowns);
    if (unknowns == 0 && failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown, %0d other failures", unknowns, failures);
    $finish;
  end

endmodule
