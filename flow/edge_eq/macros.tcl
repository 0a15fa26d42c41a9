# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2}]
lassign $::env(MACRO_PLACE_HALO) halo
set channel_min 80.0
set band 100.0

# Find each macro by the name of its wrapper instance
proc macro_named {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 920 "macros: no macro inside $wrapper"
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Place one macro by its lower left corner, on the manufacturing grid, and fix it there
proc put {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [ord::dbu_to_microns [expr {round([ord::microns_to_dbu $x] / double($grid)) * $grid}]]
  set y [ord::dbu_to_microns [expr {round([ord::microns_to_dbu $y] / double($grid)) * $grid}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-22s %-2s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

foreach name {raw_0 raw_1 raw_2 raw_3 white_0 white_1 white_2 white_3 estq_0 estq_1 soft_0 soft_1} {
  set macro($name) [macro_named u_$name]
}
set partition [macro_named u_trellis]

# Raw store and estimate queue, west
# Flush with the west edge, top to bottom: estq_1 and raw_3 face each other across a pin channel, raw_3 and raw_2
# stand back to back, raw_2 and raw_1 share the middle channel, and raw_0 and estq_0 the lowest. The height that the
# macros leave is shared equally by the three channels.
set estq_height [height_of $macro(estq_1)]
set raw_height [height_of $macro(raw_0)]
set back [expr {2 * $halo}]
set channel [expr {($core_uy - $core_ly - 2 * $estq_height - 4 * $raw_height - 2 * $back) / 3}]
if {$channel < $channel_min} {
  utl::error FLW 921 "macros: west pin channels of [format %.1f $channel] um are under $channel_min um"
}
set y [expr {$core_uy - $estq_height}]
put $macro(estq_1) $core_lx $y R0
set y [expr {$y - $channel - $raw_height}]
put $macro(raw_3) $core_lx $y MX
set y [expr {$y - $back - $raw_height}]
put $macro(raw_2) $core_lx $y R0
set y [expr {$y - $channel - $raw_height}]
put $macro(raw_1) $core_lx $y MX
set y [expr {$y - $back - $raw_height}]
put $macro(raw_0) $core_lx $y R0
put $macro(estq_0) $core_lx $core_ly MX
puts [format "macros: west pin channels %.1f um" $channel]

# Whitened samples, north and south
# The partition takes antenna 1's samples on its north side and antenna 0's on its south side, so antenna 1's
# macros lie along the north edge and antenna 0's along the south edge, bank 0 at the west end. Each pair starts
# two halos east of the estimate queue, so that the macros stand over the partition, and all pins face it.
set white_width [width_of $macro(white_0)]
set white_height [height_of $macro(white_0)]
set x_bank0 [expr {$core_lx + [width_of $macro(estq_1)] + $back}]
set x_bank1 [expr {$x_bank0 + $white_width + $back}]
put $macro(white_1) $x_bank0 [expr {$core_uy - $white_height}] R0
put $macro(white_3) $x_bank1 [expr {$core_uy - $white_height}] R0
put $macro(white_0) $x_bank0 $core_ly MX
put $macro(white_2) $x_bank1 $core_ly MX

# Soft values, in the north-east and south-east corners
# soft_1 ends the north row and soft_0 the south row, each with its pins toward the partition, so that the east
# edge stays free for the soft-value transmitter and its pins. The gap after the whitened macros takes the register
# port's pins on the north and the clock and scan pins on the south.
set soft_width [width_of $macro(soft_0)]
set soft_height [height_of $macro(soft_0)]
set x_soft [expr {$core_ux - $soft_width}]
put $macro(soft_1) $x_soft [expr {$core_uy - $soft_height}] R0
put $macro(soft_0) $x_soft $core_ly MX
set row_gap [expr {$x_soft - $x_bank1 - $white_width}]
if {$row_gap < $channel_min} {
  utl::error FLW 923 "macros: the whitened and soft macros leave a pin channel of [format %.1f $row_gap] um"
}

# Partition, between the north and south rows, three quarters of the free width east of the raw store
# The raw store blocks every vertical layer over its width, so the traffic between its three channels (writes from
# the burst receiver, reads into the whitening unit, the estimate queues) runs in the west band, which is therefore
# the wider one. The east band holds the soft-value transmitter.
# The top's TopMetal1 stripes take their phase from the partition's supply pins when the grid is built.
set partition_width [width_of $partition]
set partition_height [height_of $partition]
set x_raw [expr {$core_lx + [width_of $macro(raw_0)]}]
set x [expr {$x_raw + 0.75 * ($core_ux - $x_raw - $partition_width)}]
set y [expr {$core_cy - $partition_height / 2}]

# Snap the partition to the routing tracks, so that its pins, which lie on its own tracks, lie on the top's
set x [expr {round($x / 0.48) * 0.48}]
set y [expr {round($y / 0.42) * 0.42}]
put $partition $x $y R0
set box [$partition getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [ord::dbu_to_microns [$box yMin]]
set north_band [expr {$core_uy - $white_height - $y - $partition_height}]
set south_band [expr {$y - $core_ly - $white_height}]
set east_band [expr {$core_ux - $x - $partition_width}]
set west_band [expr {$x - $x_raw}]
puts [format "macros: partition bands north %.1f, south %.1f, east %.1f, west %.1f um" \
  $north_band $south_band $east_band $west_band]
