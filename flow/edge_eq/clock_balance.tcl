# Top clock balance

# Each feed of the trunk is delayed to the slowest one, counted to its registers' mean clock arrival at the slow
# corner. The partition's feed counts to its clock pin plus the mean arrival of the partition's own registers, which
# its views give for each corner. The delay buffers go in front of the feed's last buffer.

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_latency [dict create]
foreach corner {slow fast} {
  set handle [open $::env(HARD_BLOCK_LATENCY_[string toupper $corner])]
  dict set partition_latency $corner [string trim [read $handle]]
  close $handle
}

# Mean clock arrival of each feed's registers, latest at the slow corner and earliest at the fast one
proc feed_arrivals {partition_latency} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || ![dict exists $::clock_feed_of [$inst getName]]} {
      continue
    }
    set feed [dict get $::clock_feed_of [$inst getName]]
    dict lappend sums $feed [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set means [dict create]
  dict for {feed pairs} $sums {
    set slow 0.0
    set fast 0.0
    foreach pair $pairs {
      set slow [expr {$slow + [lindex $pair 0]}]
      set fast [expr {$fast + [lindex $pair 1]}]
    }
    dict set means $feed [list [expr {$slow / [llength $pairs]}] [expr {$fast / [llength $pairs]}] [llength $pairs]]
  }
  set pin [get_pins $::env(HARD_BLOCK_INSTANCE)/clk]
  dict set means partition [list [expr {[get_property $pin arrival_max_rise] + [dict get $partition_latency slow]}] \
    [expr {[get_property $pin arrival_min_rise] + [dict get $partition_latency fast]}] 1]
  return $means
}

proc report_feeds {means} {
  dict for {feed mean} $means {
    lassign $mean slow fast count
    puts [format "clock balance: %-10s %5d registers, mean arrival %.3f ns slow, %.3f ns fast" $feed $count $slow $fast]
  }
}

# Put delay buffers in front of a feed's last buffer
proc delay_feed {feed count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set last [$block findInst [dict get $::clock_feed_end $feed]]
  set input [$last findITerm A]
  lassign [$last getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_${feed}_[incr ::clock_delays($feed)]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Size the tree's buffers to their loads, from the leaves up
# The tree builder characterizes one cell and puts sg13g2_buf_16 on leaves of a few flops, where the internal power
# of the buffers was two thirds of the tree's. Each buffer takes the smallest cell of CLOCK_SIZE_LOADS whose load
# there (in pF) covers the wire and pins that it drives. The wire is read once, before any change. A buffer is
# replaced by a new instance of the same name, since on a cell swap the timing graph kept the old slews of some nets
# through the later rounds.
proc replace_buffer {inst cell} {
  set block [ord::get_db_block]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$new findITerm A] connect $input
  [$new findITerm X] connect $output
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

# Split every tree buffer that drives more than a leaf's fanout
# Sink clustering bounds the leaves only, and the tree builder gave the 65 flops behind one gate a root buffer with 16
# branches. The loads are taken in order of x, in groups of at most a leaf's fanout, each behind a new buffer at its
# group's centre.
proc split_buffer {inst groups suffix} {
  set block [ord::get_db_block]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set name "[$inst getName]_split${suffix}_$group"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  return [llength $loads]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {$count <= $::env(CTS_CLUSTER_SIZE)} continue
  set groups [expr {int(ceil(double($count) / $::env(CTS_CLUSTER_SIZE)))}]
  split_buffer $inst $groups ""
  puts "clock sizing: [$inst getName] drove $count loads, now $groups buffers"
}
global_connect
estimate_parasitics -placement

set scene [sta::cmd_scene]
set buffers {}
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
  lappend buffers [list [get_full_name $inst] [get_property [get_pins [get_full_name $inst]/A] arrival_max_rise] \
    [expr {[$net wire_capacitance $scene max] * 1e12}]]
}
set sized [dict create]
foreach entry [lsort -real -decreasing -index 1 $buffers] {
  lassign $entry name arrival wire
  set net [get_nets -of_objects [get_pins $name/X]]
  set load [expr {$wire + [$net pin_capacitance $scene max] * 1e12}]
  set chosen ""
  foreach {cell limit} [string map {= " "} $::env(CLOCK_SIZE_LOADS)] {
    set chosen $cell
    if {$load <= $limit} break
  }
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $chosen} {
    replace_buffer $inst $chosen
  }
  dict incr sized $chosen
}
estimate_parasitics -placement
puts "clock sizing: [llength $buffers] buffers, [lsort -stride 2 -index 0 $sized]"

# Step up every buffer whose loads still see more than CLOCK_SIZE_SLEW at the slow corner
# The load rule leaves out the wire's resistance and the slew at the buffer's input, and sign-off read 181 ps at a
# register clock pin at the typical corner against its bar of 150 ps. A buffer already at the largest cell has its
# loads split in two behind two buffers, since there the wire is too long: a sg13g2_buf_16 gave 0.368 ns at five
# flops spread along the partition's edge. Each round reads every slew on fresh parasitics before it changes anything.
set cells [lmap {cell limit} [string map {= " "} $::env(CLOCK_SIZE_LOADS)] {set cell}]
for {set round 1} {$round <= [llength $cells]} {incr round} {
  set slow {}
  foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set next [lsearch $cells [get_property $inst ref_name]]
    set leaf 1
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
      if {[string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]]} {
        set leaf 0
      }
    }
    if {$worst > $::env(CLOCK_SIZE_SLEW) && $next >= 0 && ($next < [llength $cells] - 1 || $leaf)} {
      lappend slow [list [get_full_name $inst] [lindex $cells [expr {$next + 1}]]]
    }
  }
  puts "clock sizing: round $round, [llength $slow] buffers over [format %.3f $::env(CLOCK_SIZE_SLEW)] ns at a load"
  if {![llength $slow]} break
  foreach entry $slow {
    lassign $entry name cell
    if {$cell eq ""} {
      split_buffer [$block findInst $name] 2 "_$round"
    } else {
      replace_buffer [$block findInst $name] $cell
    }
  }
  global_connect
  estimate_parasitics -placement
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock sizing: worst slew at a register clock pin %.3f ns" $worst]

# Delay the early feeds to the latest in rounds, learning each buffer's delay from the round before
# Counts are rounded down, so that no feed passes the latest one and moves the target.
set means [feed_arrivals $partition_latency]
report_feeds $means
set target [tcl::mathfunc::max {*}[lmap mean [dict values $means] {lindex $mean 0}]]
set step_delay [dict create]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set pending [dict create]
  dict for {feed mean} $means {
    set short [expr {$target - [lindex $mean 0]}]
    set unit [expr {[dict exists $step_delay $feed] ? [dict get $step_delay $feed] : $::env(CLOCK_DELAY_ESTIMATE)}]
    set count [expr {int(floor($short / $unit))}]
    if {$count > 0} {
      delay_feed $feed $count
      dict set pending $feed [list $count [lindex $mean 0]]
      puts [format "clock balance: round %d, %s %.3f ns early, %d delay buffers" $round $feed $short $count]
    }
  }
  if {![dict size $pending]} {
    break
  }
  estimate_parasitics -placement
  set means [feed_arrivals $partition_latency]
  dict for {feed record} $pending {
    lassign $record count before
    dict set step_delay $feed [expr {max(0.02, ([lindex [dict get $means $feed] 0] - $before) / $count)}]
  }
  report_feeds $means
}

source $::env(FLOW_DIR)/clock_tree.tcl
