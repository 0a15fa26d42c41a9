# Pin placement by side

# Spread a group of ports evenly over a span of one die edge, in the order given, each on a track of its layer
proc place_pin_group {side layer ports low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 901 "pins: $count pins do not fit between $low and $high um on the $side side"
  }
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch}]
    switch $side {
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.5}] $along] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}] $along] }
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + 0.5}]] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] }
    }
    if {$side in {west east}} {
      set size [list 1.0 $width]
    } else {
      set size [list $width 1.0]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $side side, $layer, from [format %.1f $low] to [format %.1f $high] um"
}

# List the ports that match patterns, buses in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      utl::error FLW 902 "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# List bits low to high of one bus
proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names [get_name [get_ports "$bus\[$bit\]"]]
  }
  return $names
}
