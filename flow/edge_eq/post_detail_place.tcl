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

# Place the tie-low cell in the row below the first reading pin and the tie-high cell in the row above
# Metal2 runs vertically here, so with each cell's output straight under or over the pin, either connection is a
# short Metal2 wire, which the rounding revision can change without a layer from Via2 up. Beside the gate on its own
# row, the router joined them through Metal3.
set reader [lindex $readers 0]
set gate [$reader getInst]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Move the reading gate clear of the grid's via stacks
# Each strap drops a stack of vias to every rail of its net, with Metal2 pads about 2 um wide, so a vertical Metal2
# wire cannot cross a rail beside one. On the first build with a blockage the tie-high side crossed such a rail.
set stacks {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] eq "Metal2"} {
        lappend stacks [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set clearance [expr {2 * [[[[ord::get_db] getTech] findLayer Metal2] getPitch]}]
proc option_column_clear {stacks x y0 y1 clearance} {
  foreach stack $stacks {
    lassign $stack x_min x_max y_min y_max
    if {$x > $x_min - $clearance && $x < $x_max + $clearance && $y_max > $y0 && $y_min < $y1} {
      return 0
    }
  }
  return 1
}
lassign [$gate getLocation] gate_x gate_y
set pin_offset [expr {([[$reader getBBox] xMin] + [[$reader getBBox] xMax]) / 2 - $gate_x}]
set span_y0 [expr {$gate_y - $row_height}]
set span_y1 [expr {$gate_y + 2 * $row_height}]
set shift ""
for {set step 0} {$step <= 40 && $shift eq ""} {incr step} {
  foreach sign {1 -1} {
    set candidate [expr {$gate_x + $sign * $step * $site_width}]
    if {$shift eq "" && [option_column_clear $stacks [expr {$candidate + $pin_offset}] $span_y0 $span_y1 $clearance]} {
      set shift [expr {$sign * $step}]
    }
  }
}
if {$shift eq ""} {
  utl::error FLW 995 "metal option: no column clear of the grid's via stacks within 40 sites of [$gate getName]"
}
$gate setLocation [expr {$gate_x + $shift * $site_width}] $gate_y
puts "metal option: [$gate getName] moved by $shift sites, clear of the grid's via stacks"
set pin_box [$reader getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gate_y [[$gate getBBox] yMin]
foreach {master row_y} [list $::env(TIE_LOW_CELL) [expr {$gate_y - $row_height}] \
                             $::env(TIE_HIGH_CELL) [expr {$gate_y + $row_height}]] {
  set inst [dict get $option_cells $master]
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    utl::error FLW 994 "metal option: no row at y [expr {$row_y / double($dbu)}] um under the pin of [$gate getName]"
  }
  set output ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $mterm
    }
  }
  set offset [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
  lassign [$row getOrigin] row_x
  set x [expr {$row_x + round(double($pin_x - $offset - $row_x) / $site_width) * $site_width}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "metal option: %s fixed at (%.2f, %.2f) um, its output %.2f um from the pin of %s" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {($x + $offset - $pin_x) / double($dbu)}] \
    [$gate getName]]
}
puts "metal option: [llength $readers] reading pins"

# Fix the reading gate, so that later legalization leaves the pin over its two cells
$gate setPlacementStatus FIRM

# Keep Metal2 from the reading pin up to the tie-high cell's output free of other nets
# The truncating revision leaves that output open. On the first routed top another net's Metal2 crossed it, and on
# the next one ended beside the pin, so that the rounding connection broke the spacing to a net that runs on Metal3
# and may not move. The blockage covers the pin's width and a track either side, from just above the pin, where the
# tie-low connection lands, to the top of the output. It is routing data alone, which the rounding revision's change
# removes before it routes.
set high [dict get $option_cells $::env(TIE_HIGH_CELL)]
foreach iterm [$high getITerms] {
  if {[$iterm isOutputSignal]} {
    set high_box [$iterm getBBox]
  }
}
set track [[[ord::get_db] getTech] findLayer Metal2]
set pitch [$track getPitch]
set blockage_x0 [expr {min([$pin_box xMin], [$high_box xMin]) - $pitch}]
set blockage_x1 [expr {max([$pin_box xMax], [$high_box xMax]) + $pitch}]
set blockage_y0 [expr {[$pin_box yMax] + $pitch / 2}]
odb::dbObstruction_create $block $track $blockage_x0 $blockage_y0 $blockage_x1 [$high_box yMax]
puts [format "metal option: Metal2 kept free from (%.2f, %.2f) to (%.2f, %.2f) um" [expr {$blockage_x0 / double($dbu)}] \
  [expr {$blockage_y0 / double($dbu)}] [expr {$blockage_x1 / double($dbu)}] [expr {[$high_box yMax] / double($dbu)}]]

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

# Keep both cells from here on
foreach inst [dict values $option_cells] {
  $inst setDoNotTouch 1
}
