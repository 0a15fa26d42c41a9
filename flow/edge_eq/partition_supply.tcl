# Partition supply joints

# Run each TopMetal1 stripe on across the partition, over its supply pin
# pdngen stops the top's stripes short of the block, whose pins it takes for obstructions, and drops a stripe end that
# reaches no rail, such as one between two macros. The stripes already lie on the pins' pitch and phase, so a bridge
# the width of each pin joins the stripe ends that remain through the pin.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(HARD_BLOCK)} continue
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set joined 0
  set missed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set stripes {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend stripes $shape
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin yMax] - [$pin yMin] != $height} continue
        set x_low [expr {[$pin xMin] + $origin_x}]
        set x_high [expr {[$pin xMax] + $origin_x}]
        set below ""
        set above ""
        foreach stripe $stripes {
          if {[$stripe xMin] != $x_low || [$stripe xMax] != $x_high} continue
          if {[$stripe yMax] <= [$box yMin] && ($below eq "" || [$stripe yMax] > $below)} {
            set below [$stripe yMax]
          }
          if {[$stripe yMin] >= [$box yMax] && ($above eq "" || [$stripe yMin] < $above)} {
            set above [$stripe yMin]
          }
        }
        if {$below eq "" && $above eq ""} {
          puts [format "grid: no %s stripe reaches x = %.2f um from either side of the partition" [$net getName] [ord::dbu_to_microns $x_low]]
          incr missed
          continue
        }
        if {$below eq ""} {
          set below [$box yMin]
        }
        if {$above eq ""} {
          set above [$box yMax]
        }
        odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x_low $below $x_high $above STRIPE
        incr joined
      }
    }
  }
  puts "grid: $joined TopMetal1 stripes run across [$inst getName], $missed supply pins without a stripe"
  if {$joined == 0} {
    utl::error FLW 950 "grid: no supply pin of [$inst getName] lies under the top's stripes"
  }
}

source $::env(FLOW_DIR)/check_grid.tcl
