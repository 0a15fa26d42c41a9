// Testbench constants and helpers

`timescale 1ns/1ps

package tb_pkg;

  // Link and case sizes
  localparam int BURST_WORDS = eq_pkg::BURST_WORDS;
  localparam int EST_WORDS = eq_pkg::EST_WORDS;
  localparam int SOFT_WORDS = eq_pkg::SOFT_WORDS;
  localparam int MAX_BURSTS = 24;
  localparam logic [31:0] ID_VALUE = {16'h4551, 8'h01, 8'(eq_pkg::NUM_STATES)};

  // Frame logs are rings, so a scoreboard may trail the links by fewer than this many frames.
  localparam int LOG_SIZE = 64;
  localparam int HISTORY_SIZE = 256;
  localparam real REG_PERIOD = 40.0;
  localparam int SHIFT_FILES = 4;

  // Register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_BURSTS = 6'h03;
  localparam logic [5:0] ADDR_ERASED = 6'h04;

  localparam logic [31:0] STATUS_BURST_ERR = 32'h1;
  localparam logic [31:0] STATUS_EST_ERR = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h4;

  // SOFT_SHIFT values with expected files
  localparam logic [15:0] SHIFTS_WITH_DATA = 16'b0000_0100_0000_1011;

  // Advance a xorshift32 state
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Draw from 0 to range - 1
  function automatic int pick(inout int unsigned state, input int range);
    int unsigned bound = range;
    return int'(next_random(state) % bound);
  endfunction

  bit failed = 0;

  // Report only the first failure, since the time step completes after $finish.
  task automatic fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL: %s (at %0.2f ns)", reason, $realtime);
    $finish;
  endtask

  // Report progress
  task automatic note(input string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endtask

  // Index SOFT_SHIFT among the files
  function automatic int shift_slot(input int shift);
    return shift == 10 ? 3 : shift == 3 ? 2 : shift;
  endfunction

endpackage
