// Testbench constants and helpers

`timescale 1ns/1ps

package tb_pkg;

  // Link and case sizes
  localparam int BURST_WORDS = eq_pkg::BURST_WORDS;
  localparam int EST_WORDS = eq_pkg::EST_WORDS;
  localparam int SOFT_WORDS = eq_pkg::SOFT_WORDS;
  localparam int MAX_BURSTS = 24;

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
  localparam logic [31:0] STATUS_SOFT_STALL = 32'h8;

  // Revisions of the register map
  // base and eco are release 1.2, base13 and eco13 release 1.3. The eco revisions round the soft values.
  function automatic bit revision_known(input string revision);
    return revision == "base" || revision == "eco" || revision == "base13" || revision == "eco13";
  endfunction

  function automatic bit revision_rounds(input string revision);
    return revision == "eco" || revision == "eco13";
  endfunction

  function automatic bit has_soft_stall(input string revision);
    return revision == "base13" || revision == "eco13";
  endfunction

  function automatic logic [7:0] design_version(input string revision);
    return revision == "base13" ? 8'h02 : revision == "eco13" ? 8'h03 : 8'h01;
  endfunction

  function automatic logic [31:0] id_value(input string revision);
    return {16'h4551, design_version(revision), 8'(eq_pkg::NUM_STATES)};
  endfunction

  // Model of STATUS.SOFT_STALL
  // A word held in cycle t sets the bit for an access made in cycle t + 2 or later. A clear made in cycle c drops
  // the words held before cycle c - 1, so one held in cycle c - 1 or c still sets the bit. Access cycles are known
  // as a range, so the model answers 0, 1 or EITHER.
  localparam int EITHER = 2;

  class soft_stall_model;
    bit present = 0;
    int held [$];
    int kept_from = 0;
    int sure_from = 0;

    function void reset();
      held.delete();
      kept_from = 0;
      sure_from = 0;
    endfunction

    function void hold(input int cycle);
      held.push_back(cycle);
    endfunction

    // A clear that may not have been made keeps what the clears before it kept
    function void clear(input int first, input int last, input bit made);
      if (made) kept_from = first - 1;
      if (last - 1 > sure_from) sure_from = last - 1;
      while (held.size() > 0 && held[0] < kept_from) void'(held.pop_front());
    endfunction

    function bit held_within(input int low, input int high);
      foreach (held[i]) begin
        if (held[i] > high) return 0;
        if (held[i] >= low) return 1;
      end
      return 0;
    endfunction

    function int predict(input int first, input int last);
      bit can_be_one;
      bit can_be_zero;
      if (!present) return 0;
      can_be_one = held_within(kept_from, last - 2);
      can_be_zero = !held_within(sure_from, first - 2);
      if (!can_be_one) return 0;
      return can_be_zero ? EITHER : 1;
    endfunction
  endclass

  soft_stall_model stall_model = new();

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
