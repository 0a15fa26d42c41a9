# Scan stitching

source $::env(FLOW_DIR)/connect.tcl

# Trace a clock pin back to its port, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Order flops along horizontal bands in alternating directions
# Bands of sqrt(3 A / n) give the shortest such path over n flops spread on an area A.
proc snake {flops} {
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set ys [lmap flop $flops {lindex [center $flop] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low) * max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set band [expr {sqrt(3.0 * $area / [llength $flops])}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr {int(($y - $y_low) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Keep a synchronizer's first stage off the end of a segment
# A first stage that ends a chain drives a scan output port, which the crossing check rejects.
proc end_off_first_stage {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {(^|\.)(meta|stage1)\$} [[lindex $flops $index] getName]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  return $flops
}

# Reverse a segment if that shortens its two ends
proc orient {flops from to} {
  set first [center [lindex $flops 0]]
  set last [center [lindex $flops end]]
  if {[distance $from $last] + [distance $first $to] < [distance $from $first] + [distance $last $to]} {
    return [lreverse $flops]
  }
  return $flops
}

# Net of an output pin, made if the pin has none
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a constant's driver once its net has no load left
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      return
    }
    set input [expr {[string match sg13g2_buf_* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    set net $input
  }
}

# Move a load onto a new net
proc move_load {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    remove_unloaded $old
  }
  $term connect $net
}

# Chain flops from a net, returning the net of the last one
proc stitch {block net flops} {
  foreach flop $flops {
    move_load [$flop findITerm SCD] $net
    set net [output_net $block [$flop findITerm Q]]
  }
  return $net
}

set block [ord::get_db_block]

# Group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 920 "stitch: no clock port behind [$inst getName]"
  }
  dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
  if {$port ni {clk reg_clk}} {
    utl::error FLW 921 "stitch: [llength [dict get $domains $port]] scan flops clocked from $port"
  }
  puts "stitch: [llength [dict get $domains $port]] scan flops on $port"
}

# Read the partition's chain lengths
set partition NULL
set partition_lengths [lrepeat 8 0]
if {$::env(HARD_BLOCK) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(HARD_BLOCK)} {
      set partition $inst
    }
  }
  set handle [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+clk\s+(\d+)$} $line -> chain length]} {
      lset partition_lengths $chain $length
    }
  }
  close $handle
  if {$partition eq "NULL" || 0 in $partition_lengths} {
    utl::error FLW 923 "stitch: no $::env(HARD_BLOCK) instance, or a chain missing from $::env(SCAN_BLOCK_CHAINS)"
  }
  puts "stitch: partition chains of [join $partition_lengths {, }] flops from $::env(SCAN_BLOCK_CHAINS)"
}

# Cut the clk flops into chains 0 to 7
# Each chain gets as many flops as make it, with its partition segment, as long as the others.
set flops [snake [dict get $domains clk]]
set total [expr {[llength $flops] + [::tcl::mathop::+ {*}$partition_lengths]}]
set segments {}
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set share [expr {$total / 8 + ($chain < $total % 8)}]
  set count [expr {$share - [lindex $partition_lengths $chain]}]
  lappend segments [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
}

# Stitch chains 0 to 7
set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set source [center [$block findBTerm "scan_in\[$chain\]"]]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  if {$partition ne "NULL"} {
    set target [$partition findITerm "scan_in\[$chain\]"]
  } else {
    set target $sink
  }
  set segment [end_off_first_stage [orient [lindex $segments $chain] $source [center $target]]]
  set net [stitch $block [port_net $block "scan_in\[$chain\]"] $segment]
  set length [llength $segment]
  if {$partition ne "NULL"} {
    move_load $target $net
    set net [output_net $block [$partition findITerm "scan_out\[$chain\]"]]
    incr length [lindex $partition_lengths $chain]
  }
  move_load $sink $net
  lappend report [list $chain clk $length]
}

# Stitch chain 8 over the reg_clk flops
if {[dict exists $domains reg_clk]} {
  set sink [$block findBTerm "scan_out\[8\]"]
  set segment [end_off_first_stage [orient [snake [dict get $domains reg_clk]] \
    [center [$block findBTerm "scan_in\[8\]"]] [center $sink]]]
  move_load $sink [stitch $block [port_net $block "scan_in\[8\]"] $segment]
  lappend report [list 8 reg_clk [llength $segment]]
}

# Check that no scan input is left on scan_en
set held 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    incr held
  }
}
if {$held} {
  utl::error FLW 922 "stitch: $held scan inputs still on scan_en"
}

# Buffer each scan port beside its pin
# The flow buffered the ports before the chains existed, so a stitched chain would start or end right at its pin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  }
  lassign [center $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "stitch: $buffered scan ports buffered"

# Write the chain lengths for the level above and for the shift simulation
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# chain clock flops"
foreach line $report {
  puts $handle [join $line " "]
  puts "stitch: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] flops"
}
close $handle
