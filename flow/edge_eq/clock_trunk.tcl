# Top clock trunk

# The partition fills the middle of the die, so the top's registers lie in a ring around it, and a tree built over the
# whole ring puts its branch points on the partition. Those were moved to its west edge, and the east registers were
# reached around it 0.75 ns after the west ones. The trunk below runs in the bands instead. One feed goes from a root
# buffer beside the clock pin to each region of the ring and one to the partition's clock pin, and the clock gates of
# each region branch off at its feed's last buffer. The tree builder then builds a tree on each region's net, each
# region's gates net and each gated net, and clock_balance.tcl evens out the feeds.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the partition
set partition NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HARD_BLOCK)} {
    set partition $inst
  }
}
if {$partition eq "NULL"} {
  utl::error FLW 940 "clock trunk: no $::env(HARD_BLOCK) instance"
}
set box [$partition getBBox]
set part_lx [um [$box xMin]]
set part_ly [um [$box yMin]]
set part_ux [um [$box xMax]]
set part_uy [um [$box yMax]]

# Find the middle lines of the south, north and east bands
set south_edge [um [$core yMin]]
set north_edge [um [$core yMax]]
set east_edge [um [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $partition} {
    continue
  }
  set macro [$inst getBBox]
  if {[um [$macro xMax]] > $part_lx && [um [$macro xMin]] < $part_ux} {
    if {[um [$macro yMax]] <= $part_ly} {
      set south_edge [expr {max($south_edge, [um [$macro yMax]])}]
    } elseif {[um [$macro yMin]] >= $part_uy} {
      set north_edge [expr {min($north_edge, [um [$macro yMin]])}]
    }
  }
  if {[um [$macro yMax]] > $part_ly && [um [$macro yMin]] < $part_uy && [um [$macro xMin]] >= $part_ux} {
    set east_edge [expr {min($east_edge, [um [$macro xMin]])}]
  }
}
set south_y [expr {($south_edge + $part_ly) / 2}]
set north_y [expr {($part_uy + $north_edge) / 2}]
set east_x [expr {($part_ux + $east_edge) / 2}]
set west_x [expr {$part_lx - $::env(CLOCK_TRUNK_WEST_OFFSET)}]
puts [format "clock trunk: bands at y %.1f (south), y %.1f (north), x %.1f (east), x %.1f (west)" \
  $south_y $north_y $east_x $west_x]

# Sort the clock's loads into the partition, the clock gates and the regions of the ring
# The west side holds most of the registers and all six west macros over the die's full height, so it is split in
# three. As one region its tree reached the estimate receiver 0.5 ns after the mean.
set part_third [expr {($part_uy - $part_ly) / 3}]
set port [$block findBTerm clk]
set clock_net [$port getNet]
set loads [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [center_of $inst] x y
  if {$inst eq $partition} {
    set region partition
  } elseif {$x < $part_lx && $y < $part_ly + $part_third} {
    set region southwest
  } elseif {$x < $part_lx && $y > $part_uy - $part_third} {
    set region northwest
  } elseif {$x < $part_lx} {
    set region west
  } elseif {$x > $part_ux} {
    set region east
  } elseif {$y > $part_uy} {
    set region north
  } else {
    set region south
  }
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set region "gates_$region"
  }
  dict lappend loads $region $iterm
}

# Record which registers each feed clocks, for the balance after the tree
set ::clock_feed_of [dict create]
dict for {region iterms} $loads {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match gates_* $region]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$gated isOutputSignal]} {
          dict set ::clock_feed_of [[$gated getInst] getName] $region
        }
      }
    } else {
      dict set ::clock_feed_of [$inst getName] $region
    }
  }
  puts "clock trunk: [llength $iterms] clock pins in $region"
}

# Place a clock buffer
proc trunk_buffer {name x y input {cell ""}} {
  if {$cell eq ""} {
    set cell $::env(CLOCK_FEED_BUFFER)
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Run a chain of buffers along a path, one every step, and return the last one's net
proc feed {name path input {cell ""}} {
  set step $::env(CLOCK_TRUNK_STEP)
  lassign [lindex $path 0] x y
  set net $input
  set index 0
  foreach point [lrange $path 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$length < 1.0} {
      continue
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set part 1} {$part <= $count} {incr part} {
      set at_x [expr {$x + ($to_x - $x) * $part / double($count)}]
      set at_y [expr {$y + ($to_y - $y) * $part / double($count)}]
      set net [trunk_buffer "clock_feed_${name}_$index" $at_x $at_y $net $cell]
      incr index
    }
    set x $to_x
    set y $to_y
  }
  puts "clock trunk: feed $name, $index buffers"
  dict set ::clock_feed_end $name "clock_feed_${name}_[expr {$index - 1}]"
  return $net
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Put the root buffer in the south band above the clock pin
set pin_box [$port getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [trunk_buffer clock_root $root_x $south_y $clock_net $::env(CLOCK_TRUNK_BUFFER)]
foreach iterms [dict values $loads] {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# Lay the feeds along the bands
set ::clock_feed_end [dict create]
set start [list $root_x $south_y]
set ::clock_regions {}
foreach region [dict keys $loads] {
  if {[string match gates_* $region]} continue
  if {$region eq "partition"} {
    set pin [[lindex [dict get $loads partition] 0] getBBox]
    set path [list $start [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] $south_y]]
  } else {
    lassign [centroid [dict get $loads $region]] to_x to_y
    switch $region {
      south {set path [list $start [list $to_x $south_y]]}
      east {set path [list $start [list $east_x $south_y] [list $east_x $to_y]]}
      north {set path [list $start [list $east_x $south_y] [list $east_x $north_y] [list $to_x $north_y]]}
      west -
      southwest -
      northwest {set path [list $start [list $west_x $south_y] [list $west_x $to_y] [list $to_x $to_y]]}
    }
  }

  # Keep the partition's feed at the trunk cell, since its views were written with the slew that this cell gives
  if {$region eq "partition"} {
    set net [feed $region $path $root $::env(CLOCK_TRUNK_BUFFER)]
  } else {
    set net [feed $region $path $root]
  }
  foreach iterm [dict get $loads $region] {
    $iterm connect $net
  }
  if {$region eq "partition"} continue
  $net rename "clock_$region"
  lappend ::clock_regions "clock_$region"

  # Split the clock gates of the region off at the feed's last buffer
  # The gates then have a last buffer of their own, in front of which the balance delays them apart from the
  # region's other registers.
  if {![dict exists $loads "gates_$region"]} continue
  set last [$block findInst [dict get $::clock_feed_end $region]]
  lassign [$last getLocation] last_x last_y
  set gate_net [trunk_buffer "clock_feed_gates_${region}_0" [um $last_x] [um $last_y] [[$last findITerm A] getNet]]
  foreach iterm [dict get $loads "gates_$region"] {
    $iterm connect $gate_net
  }
  $gate_net rename "clock_gates_$region"
  lappend ::clock_regions "clock_gates_$region"
  dict set ::clock_feed_end "gates_$region" "clock_feed_gates_${region}_0"
  puts "clock trunk: feed gates_$region, [llength [dict get $loads gates_$region]] gates from the last buffer of $region"
}
foreach region [dict keys $loads] {
  if {[string match gates_* $region] && ![dict exists $::clock_feed_end $region]} {
    utl::error FLW 942 "clock trunk: $region has no feed, since its region has no other clock pin"
  }
}

# Name the gated nets for the tree builder
set index 0
dict for {region iterms} $loads {
  if {![string match gates_* $region]} continue
  foreach iterm $iterms {
    [[[$iterm getInst] findITerm GCLK] getNet] rename "clock_gated_$index"
    lappend ::clock_regions "clock_gated_$index"
    incr index
  }
}

# Build the trees on the region nets, the gated nets and the register clock only
set register_clock [[$block findBTerm reg_clk] getNet]
lappend ::clock_regions [$register_clock getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::clock_regions]]
global_connect
puts "clock trunk: trees on [join $::clock_regions {, }]"
