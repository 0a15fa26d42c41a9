# Timing repair on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/connect.tcl
set block [ord::get_db_block]

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Time on the flow's extraction, with the capacitance of each corner
# The extraction is nominal. Sign-off's slow corner takes 1.12 times its capacitance and the fast corner 0.88, with
# the same resistance, which on the first routed build moved the loop's setup slack from +0.21 ns to -0.14 ns. Each
# corner therefore reads a copy whose capacitance unit is scaled.
proc read_corner_spef {spef} {
  set scales [dict create slow 1.12 fast 0.88]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    utl::error FLW 962 "eco: [file tail $spef] has no capacitance unit of 1 pF to scale"
  }
  foreach corner $::env(CORNERS) {
    set copy $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF"]
    close $handle
    read_spef -corner $corner $copy
    file delete $copy
  }
}
read_corner_spef $::env(RESULTS_DIR)/6_0_routed.spef
puts "eco: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Record every cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set states [$inst getName] "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  return $states
}

set cells_before [cell_states]

# Free the fill sites for the repair
# The setup margin covers the nets' new wires once they are routed again, and each level sets it. repair_design is
# not run here, because it reads no extracted wires (EST-0027) and the repair of setup then times its new nets
# without wires: buffering every net over 600 um put the partition's loop at -0.559 ns at sign-off.
set setup_margin $::env(ECO_SETUP_MARGIN)
remove_fillers

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Buffer each pin over its slew or capacitance limit
# repair_design reads no extracted wires (EST-0027), so a load over its slew limit gets a buffer of its own beside it,
# and a driver over its capacitance limit gets one beside it that takes its loads, or one for each eight of them when
# it has more. On the first routed top, seven SRAM inputs at the end of nets of 500 um and one SRAM output were over
# their limits at sign-off. After its detailed route two more were over by 0.2% and 0.05%, so pins within 5% of their
# limit are buffered as well.
proc electrical_misses {margin} {
  set report $::env(REPORTS_DIR)/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4 > $report
  set handle [open $report]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+ \((VIOLATED|MET)\)} $line -> name limit value] &&
        $value > $limit * (1.0 - $margin) && $name ni $names} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

# Loads of a net, from west to east
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend loads [list $pin [$box xMin]]
  }
  return [lmap entry [lsort -integer -index 1 $loads] {lindex $entry 0}]
}

# The buffers beside a driver keep to the library's max fanout (default_max_fanout 8). On the top of release 1.1 a
# buffer's ten loads were each buffered for slew first, and one buffer that then took all ten failed sign-off's fanout
# check.
set buffer_cell sg13g2_buf_4
set fanout_limit 8
set buffered 0
set index 0
foreach name [electrical_misses 0.05] {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    set groups [list $pin]
  } else {
    set loads [net_loads $net]
    if {[llength $loads] <= $fanout_limit} {
      set groups [list {}]
    } else {
      set groups {}
      for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
        lappend groups [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
      }
    }
  }
  foreach group $groups {
    while {[$block findInst eco_electrical_$index] ne "NULL"} {
      incr index
    }
    if {$group eq ""} {
      insert_buffer -buffer_cell $buffer_cell -net $net -location $location -buffer_name eco_electrical_$index
    } else {
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group -location $location \
        -buffer_name eco_electrical_$index
    }
  }
  if {[llength $groups] > 1} {
    puts "eco: buffered $name with [llength $groups] buffers of at most $fanout_limit loads"
  } else {
    puts "eco: buffered $name"
  }
  incr buffered
}
puts "eco: $buffered pins within 5% of their slew or capacitance limit buffered"

# Repair setup, then hold
# The repair can stop with RSZ-0074 where it cannot build a net's tree from its global route, as on one net of the
# partition's first build with spares, whose route reached one of its two loads. Rerouting that net globally, alone
# or with every net, did not help. The repair then goes on from where it stopped with placement estimates for the
# nets that it changes, and the extraction for the rest.
proc repair_past_route_trees {args} {
  while 1 {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074} $message] || ![regexp {RSZ-0074\][^\n]*net '([^']+)'} $output -> net] ||
        $::parasitics_from_placement} {
      error $message
    }
    puts "eco: repair stopped on $net, whose tree it cannot build from the global route, and goes on with placement estimates"
    est::set_parasitics_src placement
    set ::parasitics_from_placement 1
  }
}
set parasitics_from_placement 0
repair_past_route_trees -setup -setup_margin $setup_margin -skip_last_gasp
repair_past_route_trees -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the resized and new cells
detailed_placement
check_placement
global_connect

# Destroy every signal net's wires and keep the global routes as guides
# A detailed route in this session, with the touched nets or with every net routed again, wrote no minimum-area
# patches (8,574 Metal2 area violations at sign-off), so the flow's own detailed route and fill run on this database
# in sessions of their own, as they did on the first routing.
set cells_after [cell_states]
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr moved
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $moved cells changed or moved, $destroyed wires destroyed"

# Route the changed nets again, and let a level with little room finish with some overflow
# The top's incremental route after the rebuild with the partition's corrected views stopped on one gcell of
# overflow (GRT-0232), which is left to its detailed route. A full global route cleared it, but moved enough
# other nets that six SRAM inputs went over their slew limit.
if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
  global_route -end_incremental -allow_congestion -verbose
} else {
  global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
