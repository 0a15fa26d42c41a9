// Equalizer sizing and formats

package eq_pkg;

  // trellis states: 2, 4 or 8
  localparam int NUM_STATES = 2;

  localparam int SAMPLE_WIDTH = 12;
  localparam int Z_WIDTH = 14;
  localparam int TABLE_WIDTH = 14;
  localparam int PM_WIDTH = 18;
  localparam int SOFT_WIDTH = 5;

  localparam int BURST_WORDS = 156;
  localparam int EST_WORDS = 13;
  localparam int HALF_STAGES = 58;
  localparam int SOFT_WORDS = 116;

endpackage
