# Top after detailed placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the option's tie cells and the pins that read the option
set option_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "*$::env(METAL_OPTION_INSTANCE)*" [$inst getName]] &&
      $master in [list $::env(TIE_HIGH_CELL) $::env(TIE_LOW_CELL)]} {
    dict set option_cells $master $inst
  }
}
if {[dict size $option_cells] != 2} {
  utl::error FLW 991 "metal option: [dict size $option_cells] tie cell kinds under $::env(METAL_OPTION_INSTANCE), not 2"
}
set readers {}
foreach inst [dict values $option_cells] {
  if {![$inst isDoNotTouch]} {
    utl::error FLW 992 "metal option: [$inst getName] has lost its dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend readers $load
      }
    }
  }
}
if {![llength $readers]} {
  utl::error FLW 993 "metal option: no gate reads the option"
}

# Place both cells side by side against the first reading gate, on its row
# The rounding revision moves the reading pins from one cell to the other in Metal1 and Metal2, so the cells sit
# where that change is a few microns of wire.
set gate [[lindex $readers 0] getInst]
set box [$gate getBBox]
set x [$box xMax]
set y [$box yMin]
foreach master [list $::env(TIE_LOW_CELL) $::env(TIE_HIGH_CELL)] {
  set inst [dict get $option_cells $master]
  $inst setPlacementStatus PLACED
  $inst setOrient [$gate getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "metal option: %s and %s fixed beside %s at (%.2f, %.2f) um, %d reading pins" \
  [[dict get $option_cells $::env(TIE_LOW_CELL)] getName] [[dict get $option_cells $::env(TIE_HIGH_CELL)] getName] \
  [$gate getName] [expr {[$box xMax] / double($dbu)}] [expr {$y / double($dbu)}] [llength $readers]]

# Legalize the cells that the option's cells now cover
detailed_placement

# Keep the option out of the tie sharing
# The sharing leaves alone a tie cell whose net reaches a port, so each option net holds a port while it runs.
set guards {}
foreach inst [dict values $option_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_option"]
        $iterm connect $net
      }
      lappend guards [odb::dbBTerm_create $net "[$inst getName]_guard"]
    }
  }
}
source $::env(FLOW_DIR)/post_detail_place.tcl
foreach guard $guards {
  odb::dbBTerm_destroy $guard
}
puts "metal option: both tie cells kept out of the sharing"
