// Scan shift harness

module shift_tb;

  localparam int DEPTH = 4096;
  localparam time PERIOD = 50ns;

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic [8:0] stimulus [DEPTH];
  int         clk_cycles;
  int         reg_cycles;
  int         response;

  // Equalizer in shift, resets held inactive and functional inputs at 0
  edge_eq dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .burst_valid (1'b0),
    .burst_ready (),
    .burst_data  (48'd0),
    .burst_last  (1'b0),
    .est_valid   (1'b0),
    .est_ready   (),
    .est_data    (64'd0),
    .est_last    (1'b0),
    .soft_valid  (),
    .soft_ready  (1'b0),
    .soft_data   (),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (6'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    string stimulus_file;
    string response_file;

    // Read the patterns and cycle counts
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("clk_cycles=%d", clk_cycles) || !$value$plusargs("reg_cycles=%d", reg_cycles)) begin
      $fatal(1, "shift_tb: +stimulus, +response, +clk_cycles and +reg_cycles are required");
    end
    if (clk_cycles + reg_cycles > DEPTH) begin
      $fatal(1, "shift_tb: %0d cycles exceed the depth of %0d", clk_cycles + reg_cycles, DEPTH);
    end
    $readmemb(stimulus_file, stimulus, 0, clk_cycles + reg_cycles - 1);
    response = $fopen(response_file, "w");

    // Shift chains 0 to 7 on clk while reg_clk stands still
    // Each output is read in the middle of the low phase, after the previous rising edge, and the next input bit is
    // then applied.
    for (int cycle = 0; cycle < clk_cycles; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // Shift chain 8 on reg_clk while clk stands still
    for (int cycle = clk_cycles; cycle < clk_cycles + reg_cycles; cycle++) begin
      #(PERIOD / 4);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD / 4) reg_clk = 1'b1;
      #(PERIOD / 2) reg_clk = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule
