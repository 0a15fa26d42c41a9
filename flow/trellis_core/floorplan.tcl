# Trellis partition floorplan

source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Table load from the whitening unit, west
place_pin_group west Metal3 [ports_in_order {tbl_we tbl_bank tbl_addr[*] tbl_data[*]}] \
  [expr {0.25 * $die_height}] [expr {0.75 * $die_height}]

# Antenna 1 samples and the stage controls from the sequencer, north
# The datapath stays split by antenna up to the antenna sum, so each antenna's samples enter from one side.
place_pin_group north Metal4 [ports_in_order {stg_valid stg_first stg_bank stg_seed[*] stg_shift[*]}] \
  [expr {0.15 * $die_width}] [expr {0.40 * $die_width}]
place_pin_group north Metal4 [bus_bits stg_z 28 55] \
  [expr {0.45 * $die_width}] [expr {0.85 * $die_width}]

# Antenna 0 samples, and clock, reset and scan in the middle, south
place_pin_group south Metal4 [bus_bits stg_z 0 27] [expr {0.15 * $die_width}] [expr {0.45 * $die_width}]
place_pin_group south Metal4 [ports_in_order {clk rst_sync_n scan_en test_mode scan_in[*] scan_out[*]}] \
  [expr {0.48 * $die_width}] [expr {0.62 * $die_width}]

# Soft values to the soft-value transmitter, east
place_pin_group east Metal3 [ports_in_order {sv_valid sv_data[*]}] \
  [expr {0.40 * $die_height}] [expr {0.60 * $die_height}]
