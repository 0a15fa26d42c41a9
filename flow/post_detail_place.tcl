# After detailed placement

source $::env(FLOW_DIR)/repair_place.tcl
source $::env(FLOW_DIR)/share_ties.tcl

# Set dont_touch on the spares that the record names
# This waits for the tie sharing, which reconnects the spares' inputs, and the database refuses that on a dont_touch
# cell. Flops keep none, because the tree builder must buffer their clock pins.
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/spares.csv]
gets $handle
set marked 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name cell cluster x y orient untouched
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "spares: $name of the record is missing"
  }
  if {$untouched} {
    $inst setDoNotTouch 1
    incr marked
  }
}
close $handle
puts "spares: dont_touch on $marked spares"
