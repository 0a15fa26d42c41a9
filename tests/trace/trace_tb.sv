// Port trace harness

`timescale 1ns/1ps

module trace_tb;

  localparam real CLK_HALF = 3.65;
  localparam real REG_HALF = 20.0;

  // Start reg_clk 25 ps off the 50 ps grid of clk edges, so that no edge of one clock ever meets an edge of the other.
  localparam real REG_START = 5.025;

  localparam real RESET_LENGTH = 200.0;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [31:0] SOFT_SHIFT = 32'd10;
  localparam int MAX_BURSTS = 24;
  localparam int BURST_WORDS = eq_pkg::BURST_WORDS;
  localparam int EST_WORDS = eq_pkg::EST_WORDS;
  localparam int SOFT_WORDS = eq_pkg::SOFT_WORDS;
  localparam int CYCLE_LIMIT = 20000;
  localparam int ACK_LIMIT = 40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic burst_valid = 1'b0;
  logic burst_ready;
  logic [47:0] burst_data = '0;
  logic burst_last = 1'b0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic [63:0] est_data = '0;
  logic est_last = 1'b0;
  logic soft_valid;
  logic soft_ready = 1'b0;
  logic [15:0] soft_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic [47:0] samples [MAX_BURSTS * BURST_WORDS];
  logic [63:0] estimates [MAX_BURSTS * EST_WORDS];
  int bursts = 0;
  bit links_on = 0;
  int cycle = 0;
  int burst_words_taken = 0;
  int est_words_taken = 0;
  int soft_words_taken = 0;
  int trace_file = 0;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(REG_START);
    forever begin
      reg_clk = !reg_clk;
      #(REG_HALF);
    end
  end

  task automatic note(input string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endtask

  // Keep the lines written so far, so that a comparison still finds the first difference
  task automatic stop(input string reason);
    if (trace_file != 0) $fclose(trace_file);
    trace_file = 0;
    $display("TRACE FAIL: %s", reason);
    $fatal(1, reason);
  endtask

  // Load the mixed set
  task automatic load_cases(input string folder);
    int fd;
    fd = $fopen({folder, "/info.txt"}, "r");
    if (fd == 0) stop($sformatf("cannot read %s/info.txt", folder));
    if ($fscanf(fd, "bursts %d", bursts) != 1) stop($sformatf("%s/info.txt has no burst count", folder));
    $fclose(fd);
    if (bursts < 1 || bursts > MAX_BURSTS) stop($sformatf("%s holds %0d bursts", folder, bursts));
    $readmemh({folder, "/bursts.hex"}, samples, 0, bursts * BURST_WORDS - 1);
    $readmemh({folder, "/estimates.hex"}, estimates, 0, bursts * EST_WORDS - 1);
    note($sformatf("loaded %0d bursts from %s", bursts, folder));
  endtask

  // Make one four-phase access on reg_clk
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] value, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) stop($sformatf("no reg_ack for the access to %h", address));
    end while (!reg_ack);
    data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Hold soft_ready low on a fixed pattern: single cycles every 11, three cycles every 97, 60 cycles every 2003.
  // The long stall fills the output queue, so that the reads of the soft-value macros wait as well.
  function automatic logic decoder_ready(input int count);
    return !(count % 11 == 4 || count % 97 < 3 || count % 2003 < 60);
  endfunction

  // Offer the next words at the falling edge
  always @(negedge clk) begin
    burst_valid = links_on && burst_words_taken < bursts * BURST_WORDS;
    burst_last = burst_valid && (burst_words_taken % BURST_WORDS == BURST_WORDS - 1);
    burst_data = burst_valid ? samples[burst_words_taken] : '0;
    est_valid = links_on && est_words_taken < bursts * EST_WORDS;
    est_last = est_valid && (est_words_taken % EST_WORDS == EST_WORDS - 1);
    est_data = est_valid ? estimates[est_words_taken] : '0;
    soft_ready = decoder_ready(cycle);
  end

  // Record every port at the rising edge, then count the transfers it makes
  always @(posedge clk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              rst_n, burst_valid, burst_ready, burst_data, burst_last, est_valid, est_ready, est_data, est_last,
              soft_valid, soft_ready, soft_data, reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack,
              reg_rdata, test_mode, scan_en, scan_in, scan_out);
    end
    if (burst_valid && burst_ready) burst_words_taken++;
    if (est_valid && est_ready) est_words_taken++;
    if (soft_valid && soft_ready) begin
      soft_words_taken++;
      if (soft_words_taken % (8 * SOFT_WORDS) == 0) begin
        note($sformatf("%0d of %0d bursts taken", soft_words_taken / SOFT_WORDS, bursts));
      end
    end
    cycle++;
    if (bursts > 0 && soft_words_taken == bursts * SOFT_WORDS) begin
      $fclose(trace_file);
      note($sformatf("TRACE DONE: %0d cycles, %0d soft words taken", cycle, soft_words_taken));
      $finish;
    end
    if (cycle >= CYCLE_LIMIT) begin
      stop($sformatf("%0d of %0d soft words taken after %0d cycles", soft_words_taken, bursts * SOFT_WORDS, cycle));
    end
  end

  // Run the workload
  initial begin
    string path;
    string folder;
    logic [31:0] data;

    if (!$value$plusargs("trace=%s", path)) stop("no +trace=FILE given");
    folder = $sformatf("tests/cases/n%0d/mixed", eq_pkg::NUM_STATES);
    load_cases(folder);
    trace_file = $fopen(path, "w");
    if (trace_file == 0) stop($sformatf("cannot write %s", path));
    $fwrite(trace_file, "# NUM_STATES %0d, SOFT_SHIFT %0d, clk %0.2f ns, reg_clk %0.2f ns from %0.3f ns\n",
            eq_pkg::NUM_STATES, SOFT_SHIFT, 2.0 * CLK_HALF, 2.0 * REG_HALF, REG_START);
    $fwrite(trace_file, "# rst_n burst_valid burst_ready burst_data burst_last est_valid est_ready est_data est_last");
    $fwrite(trace_file, " soft_valid soft_ready soft_data reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack");
    $fwrite(trace_file, " reg_rdata test_mode scan_en scan_in scan_out\n");

    // Reset both domains
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    note("both resets released");

    // Set SOFT_SHIFT and read it back
    access(1'b1, ADDR_CONFIG, SOFT_SHIFT, data);
    access(1'b0, ADDR_CONFIG, '0, data);
    if (data != SOFT_SHIFT) stop($sformatf("CONFIG reads %h after writing %h", data, SOFT_SHIFT));
    note($sformatf("CONFIG reads %0d", data));

    // Start both links at a rising edge, away from the falling edge that reads links_on
    @(posedge clk);
    links_on = 1;
    note("links started");
  end

endmodule
