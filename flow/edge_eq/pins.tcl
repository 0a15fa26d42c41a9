# Top pins by interface side

source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# List the free spans along one core edge between the macros that touch it, low to high
proc free_spans {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$side in {west east}} {
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $side {
      west  { set touches [expr {[$box xMin] == [$core xMin]}] }
      east  { set touches [expr {[$box xMax] == [$core xMax]}] }
      south { set touches [expr {[$box yMin] == [$core yMin]}] }
      north { set touches [expr {[$box yMax] == [$core yMax]}] }
    }
    if {!$touches} continue
    if {$side in {west east}} {
      lappend taken [list [$box yMin] [$box yMax]]
    } else {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set edge $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$from > $edge} {
      lappend spans [list [ord::dbu_to_microns $edge] [ord::dbu_to_microns $from]]
    }
    set edge [expr {max($edge, $to)}]
  }
  if {$edge < $high} {
    lappend spans [list [ord::dbu_to_microns $edge] [ord::dbu_to_microns $high]]
  }
  return $spans
}

# Keep only the spans wide enough for a pin channel
proc channels {side} {
  set wide {}
  foreach span [free_spans $side] {
    lassign $span from to
    if {$to - $from >= 80.0} {
      lappend wide $span
    }
  }
  return $wide
}

# Centre a group in a span, widening it where the span is too narrow for three tracks a pin
proc place_in_span {side layer ports span} {
  lassign $span from to
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set need [expr {3 * $pitch * [llength $ports]}]
  if {$to - $from < $need} {
    set middle [expr {($from + $to) / 2}]
    set from [expr {$middle - $need / 2}]
    set to [expr {$middle + $need / 2}]
  }
  place_pin_group $side $layer $ports $from $to
}

# Links on the west, each in a pin channel of the raw store
# The burst link enters the middle channel, between the raw macros that it fills, and the estimate link the lowest
# one, beside estq_0.
set west [channels west]
if {[llength $west] != 3} {
  utl::error FLW 930 "pins: expected three west pin channels, found [llength $west]"
}
place_in_span west Metal3 [ports_in_order {est_valid est_last est_data[*] est_ready}] [lindex $west 0]
place_in_span west Metal3 [ports_in_order {burst_valid burst_last burst_data[*] burst_ready}] [lindex $west 1]

# Soft-bit link on the east, over 100 um at mid height, where the soft-value transmitter sits
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
place_in_span east Metal3 [ports_in_order {soft_valid soft_data[*] soft_ready}] [list [expr {$middle - 50}] [expr {$middle + 50}]]

# Register port on the north, between the whitened and soft macros
set north [channels north]
if {[llength $north] != 1} {
  utl::error FLW 931 "pins: expected one north pin channel, found [llength $north]"
}
place_in_span north Metal4 [ports_in_order {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
  [lindex $north 0]

# Clock, resets and test on the south, in the same gap of the south row
set south [channels south]
if {[llength $south] != 1} {
  utl::error FLW 932 "pins: expected one south pin channel, found [llength $south]"
}
place_in_span south Metal4 [ports_in_order {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}] [lindex $south 0]
