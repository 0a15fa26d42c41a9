# Antenna protection at the partition and SRAM pins

# Place diodes on the nets that cross the partition's edge
# The partition's abstract has no antenna values, so the flow's check sees neither the gates behind its inputs nor
# its metal behind its outputs, and only the kit's deck on the merged GDS judges these nets whole. Each signal input
# of the partition gets a diode just outside the rows' cut around it, and each top-level gate input that a partition
# output drives gets one beside it. The clock pin is left alone, since the trunk's last buffer stands beside it.
proc place_boundary_diodes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [$db findMaster $::env(BOUNDARY_DIODE_CELL)]
  if {$diode_master eq "NULL"} {
    utl::error FLW 960 "boundary antennas: no master $::env(BOUNDARY_DIODE_CELL)"
  }
  set partition [$block findInst $::env(HARD_BLOCK_INSTANCE)]
  if {$partition eq "NULL"} {
    utl::error FLW 961 "boundary antennas: no instance $::env(HARD_BLOCK_INSTANCE)"
  }
  set edge [$partition getBBox]

  # Find the partition's signal inputs and the top's gate inputs on its outputs
  set targets {}
  set skipped_clock 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr skipped_clock
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets [list input $net [$iterm getBBox] [[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $partition || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend targets [list load $net [$load getBBox] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  if {[llength $targets] == 0} {
    utl::error FLW 962 "boundary antennas: the partition $::env(HARD_BLOCK_INSTANCE) has no signal pins"
  }

  # Hold every placed cell, so that detailed placement moves only the diodes
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Start each diode on its gate, or outside the partition's edge on the input pin's side
  set counts [dict create input 0 load 0]
  set diodes {}
  set index 0
  foreach target $targets {
    lassign $target kind net box name
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$kind eq "input"} {
      set out [expr {int($::env(BOUNDARY_DIODE_OFFSET) * $dbu)}]
      set sides [list \
        [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $out}] $y] \
        [list [expr {[$edge xMax] - $x}] [expr {[$edge xMax] + $out}] $y] \
        [list [expr {$y - [$edge yMin]}] $x [expr {[$edge yMin] - $out}]] \
        [list [expr {[$edge yMax] - $y}] $x [expr {[$edge yMax] + $out}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] _ x y
    }
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_boundary_$index"]
    incr index
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $diode $x $y $name]
    dict incr counts $kind
  }

  # Legalize the diodes and release the other cells
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Report how far each diode lies from its pin
  set far 0.0
  set far_name ""
  foreach entry $diodes {
    lassign $entry diode x y name
    set box [$diode getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) / double($dbu)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) / double($dbu)}]
    if {$dx + $dy > $far} {
      set far [expr {$dx + $dy}]
      set far_name $name
    }
  }
  puts [format "boundary antennas: %d diodes, %d at partition inputs and %d at top gates on partition outputs; clock pins left: %d" \
    [llength $diodes] [dict get $counts input] [dict get $counts load] $skipped_clock]
  puts [format "boundary antennas: farthest diode %.1f um (x + y) from its pin %s" $far $far_name]
}

# Count the SRAMs' own metal behind each input
# The flow's check counts only the top's metal over an SRAM input's gate, while the deck adds the metal inside the
# macro (ANTENNAPARTIALMETALAREA), up to 44 of the ratio on an address pin. Each input gets the gate area at which
# the flow's ratio reaches the rule's 200 exactly where the deck's reaches SRAM_ANTENNA_RATIO, so that the flow's
# repair after the global route judges these nets as the deck does.
proc count_sram_pin_metal {} {
  set db [ord::get_db]
  set rule 200.0
  set pins 0
  set least 1.0
  set least_pin ""
  foreach lef $::env(ADDITIONAL_LEFS) {
    dict for {macro entries} [lef_pin_antennas $lef] {
      set master [$db findMaster $macro]
      if {$master eq "NULL" || ![$master isBlock]} continue
      dict for {pin values} $entries {
        lassign $values gate metal
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} continue
        set area [expr {($::env(SRAM_ANTENNA_RATIO) * $gate - $metal) / $rule}]
        if {$area <= 0} {
          utl::error FLW 964 "boundary antennas: $macro/$pin has more metal than its gate allows"
        }
        set model [$mterm createDefaultAntennaModel]
        $model addGateAreaEntry $area
        incr pins
        if {$area / $gate < $least} {
          set least [expr {$area / $gate}]
          set least_pin $macro/$pin
        }
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 965 "boundary antennas: no SRAM input with antenna values in ADDITIONAL_LEFS"
  }
  puts [format "boundary antennas: %d SRAM inputs judged at %s with their own metal, gate area down to %.2f of the view's at %s" \
    $pins $::env(SRAM_ANTENNA_RATIO) $least $least_pin]
}

source $::env(FLOW_DIR)/antenna_margin.tcl
place_boundary_diodes
count_sram_pin_metal
