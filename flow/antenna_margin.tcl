# Antenna margin of the standard cells

# Read each pin's gate area, partial metal area and gate layer from a LEF
proc lef_pin_antennas {lef} {
  set handle [open $lef]
  set result {}
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO (\S+)} $line _ macro]} continue
    if {[regexp {^\s*PIN (\S+)} $line _ pin]} {
      set gate 0.0
      set metal 0.0
      set layer ""
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {ANTENNAPARTIALMETALAREA ([0-9.eE+-]+)} $line _ area]} {
      set metal [expr {$metal + $area}]
    }
    if {[regexp {ANTENNAGATEAREA ([0-9.eE+-]+)(?: LAYER (\S+))?} $line _ area layer]} {
      set gate [expr {$gate + $area}]
    }
    if {[lindex $line 0] eq "END" && [lindex $line 1] eq $pin} {
      if {$gate > 0} {
        dict set result $macro $pin [list $gate $metal $layer]
      }
      set pin ""
    }
  }
  close $handle
  return $result
}

# Scale every standard-cell input's gate area by the ratio at which gates are judged over the rule's 200
# The flow's repair then leaves each gate at ANTENNA_GATE_RATIO or under on its own wire areas, which keeps the drawn
# layout, whose areas differ a little, under 200. A block property stops a second pass from scaling again.
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block antenna_margin] eq "NULL"} {
  set scale [expr {$::env(ANTENNA_GATE_RATIO) / 200.0}]
  set db [ord::get_db]
  set tech [$db getTech]
  set pins 0
  dict for {macro entries} [lef_pin_antennas $::env(SC_LEF)] {
    set master [$db findMaster $macro]
    if {$master eq "NULL"} continue
    dict for {pin values} $entries {
      lassign $values gate metal layer
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} continue
      set model [$mterm createDefaultAntennaModel]
      if {$layer eq ""} {
        $model addGateAreaEntry [expr {$gate * $scale}]
      } else {
        $model addGateAreaEntry [expr {$gate * $scale}] [$tech findLayer $layer]
      }
      incr pins
    }
  }
  if {$pins == 0} {
    utl::error FLW 966 "antenna margin: no standard-cell input with a gate area in $::env(SC_LEF)"
  }
  odb::dbBoolProperty_create $block antenna_margin 1
  puts "antenna margin: $pins standard-cell inputs judged at $::env(ANTENNA_GATE_RATIO)"
}
