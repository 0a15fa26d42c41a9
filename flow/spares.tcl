# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set margin $::env(SPARE_MARGIN)
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]

# Read the cluster's cells
# Each entry is a kind and its cell. Flops take the clock of the nearest register and carry no dont_touch, since
# the tree builder must buffer their clock pins. Diodes stay unconnected until a change routes a net to one.
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry =] kind cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 980 "spares: no cell $cell"
  }
  lappend kinds [list $kind $master]
}

# Find the rows, the site width and what no spare may overlap
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getOrigin]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Count the tie cells that one cluster needs
# Gate inputs and the flop's data and scan pins are tied low and its reset high, each tie cell holding up to the
# fanout limit. The tie cells stand in the cluster's own rows, so that they start within reach of their pins.
set fanout $::env(TIE_FANOUT)
set held [dict create low 0 high 0]
foreach entry $kinds {
  set master [lindex $entry 1]
  if {[string match sg13g2_antenna* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    switch [$mterm getName] {
      CLK {}
      RESET_B {dict incr held high}
      default {dict incr held low}
    }
  }
}
set ties {}
foreach polarity {low high} cell [list $::env(TIE_LOW_CELL) $::env(TIE_HIGH_CELL)] {
  for {set index 0} {$index * $fanout < [dict get $held $polarity]} {incr index} {
    lappend ties [list tie_$polarity$index [[ord::get_db] findMaster $cell]]
  }
}

# Lay out one cluster in three rows
# The widest cells go first, each into the row that is shortest so far.
set levels_per_cluster 3
set widths [lrepeat $levels_per_cluster 0]
set slots {}
foreach entry [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} [concat $kinds $ties]] {
  set level [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lappend slots [list [lindex $entry 0] [lindex $entry 1] $level [lindex $widths $level]]
  lset widths $level [expr {[lindex $widths $level] + [[lindex $entry 1] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Map the placed cells' area by row and column
# Global placement has not legalized them, so each cell counts where its centre lies.
set bin_width [expr {8 * $site_width}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
array set density {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $bin_width}]
  set level [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $row_height}]
  set key $column,$level
  if {![info exists density($key)]} {
    set density($key) 0
  }
  incr density($key) [expr {[$master getWidth] / $site_width}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Row that holds a span, or nothing
proc row_at {rows x0 x1 y} {
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1} {
      return $row
    }
  }
  return ""
}

# Place a cluster on the free sites nearest its grid point
# Windows of three rows are tried around the point, and the one over the fewest placed cells wins, the nearer on a tie,
# so that a cluster keeps out of the loop's densest rows where a site nearby will do. The search widens until a
# window is free of keep-outs and of the clusters placed before.
proc place_cluster {point} {
  upvar #0 rows rows keepouts keepouts density density taken taken
  lassign $point x y
  set width $::cluster_width
  for {set range $::search} {$range <= 16 * $::search} {set range [expr {2 * $range}]} {
    set best ""
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1 orient origin
      if {abs($ry0 + $::levels_per_cluster * $::row_height / 2 - $y) > $range} continue
      set first [expr {max($rx0, $x - $width / 2 - $range)}]
      set first [expr {$rx0 + (($first - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {min($rx1 - $width, $x - $width / 2 + $range)}]
      for {set left $first} {$left <= $last} {incr left [expr {4 * $::site_width}]} {
        set right [expr {$left + $width}]
        set stacked 1
        for {set level 1} {$level < $::levels_per_cluster} {incr level} {
          if {[row_at $rows $left $right [expr {$ry0 + $level * $::row_height}]] eq ""} {
            set stacked 0
          }
        }
        if {!$stacked} continue
        set window [list $left $ry0 $right [expr {$ry0 + $::levels_per_cluster * $::row_height}]]
        set blocked 0
        foreach box [concat $keepouts $taken] {
          if {[overlaps $window $box]} {
            set blocked 1
            break
          }
        }
        if {$blocked} continue
        set load 0
        set column0 [expr {($left - $::core_x) / $::bin_width}]
        set column1 [expr {($right - $::core_x) / $::bin_width}]
        set level0 [expr {($ry0 - $::core_y) / $::row_height}]
        for {set level $level0} {$level < $level0 + $::levels_per_cluster} {incr level} {
          for {set column $column0} {$column <= $column1} {incr column} {
            if {[info exists density($column,$level)]} {
              incr load $density($column,$level)
            }
          }
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs($ry0 + $::levels_per_cluster * $::row_height / 2 - $y)}]
        set score [list $load $distance]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
            ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
          set best [list $score $left $ry0]
        }
      }
    }
    if {$best ne ""} {
      lappend taken [list [lindex $best 1] [lindex $best 2] [expr {[lindex $best 1] + $width}] \
                          [expr {[lindex $best 2] + $::levels_per_cluster * $::row_height}]]
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 981 "spares: no free window near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
}

# Sample the rows every 20 um along their middle lines
# A cell's centre lies on its row's middle line within 10 um of a sample, so every cell that can be placed is within
# reach of a cluster once every sample is within the reach less the margin, whatever later steps move.
set step [expr {20 * $dbu}]
set samples {}
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2}]
  for {set x $rx0} {$x < $rx1} {incr x $step} {
    lappend samples [list $x $y]
  }
  lappend samples [list $rx1 $y]
}

# Choose the cluster points
set limit [expr {($reach - $margin) * $dbu}]
set points {}
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
source $::env(SPARE_POINTS_TCL)

# Find each spare flop's clock, the clock port of the nearest register
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set port [clock_port [$clock getNet]]
  if {$port eq ""} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
}
proc nearest_clock {x y} {
  set best ""
  set best_distance 0
  foreach register $::registers {
    lassign $register rx ry port
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $port
      set best_distance $distance
    }
  }
  return [[[ord::get_db_block] findBTerm $best] getNet]
}

# Tie cell of a cluster on its own net
proc tie_net {block name master x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # A net named as an instance reads back from SPEF as that instance's pins, so the net takes a name of its own
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Create, place and tie one cluster, and return its centre
# The spares are placed on legal sites and set FIRM at once, so that no later legalization, tree, antenna or repair
# step moves them. Their outputs stay open.
proc create_cluster {cluster point} {
  upvar #0 record record slots slots rows rows
  set block $::block
  set row_height $::row_height
  set levels $::levels_per_cluster
  lassign [place_cluster $point] left bottom
  set pins [dict create low {} high {}]
  set nets [dict create low {} high {}]
  set clock_net [nearest_clock [expr {$left + $::cluster_width / 2}] [expr {$bottom + $levels * $row_height / 2}]]
  set x_sum 0.0
  set y_sum 0.0
  set spares 0
  foreach slot $slots {
    lassign $slot kind master level offset
    set y [expr {$bottom + $level * $row_height}]
    set x [expr {$left + $offset}]
    set orient [lindex [row_at $rows $left $left $y] 4]
    if {[regexp {^tie_(low|high)} $kind _ polarity]} {
      dict lappend nets $polarity [tie_net $block "tie_${cluster}_[string range $kind 4 end]" $master $x $y $orient]
      continue
    }
    set name "${cluster}_$kind"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set untouched [expr {![$master isSequential]}]
    puts $record [format "%s,%s,%s,%d,%d,%s,%d" $name [$master getName] $cluster $x $y $orient $untouched]
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr spares
    if {[string match sg13g2_antenna* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        dict lappend pins high $iterm
      } else {
        dict lappend pins low $iterm
      }
    }
  }
  foreach polarity {low high} {
    foreach iterm [dict get $pins $polarity] index [lsearch -all [dict get $pins $polarity] *] {
      $iterm connect [lindex [dict get $nets $polarity] [expr {$index / $::env(TIE_FANOUT)}]]
    }
  }
  return [list [expr {$x_sum / $spares}] [expr {$y_sum / $spares}]]
}

# Place the clusters
set record [open $::env(RESULTS_DIR)/spares.csv w]
puts $record "instance,cell,cluster,x,y,orientation,dont_touch"
set taken {}
set centres {}
foreach point $points {
  lappend centres [create_cluster [format "spare_c%02d" [llength $centres]] $point]
}

# Measure each row sample's distance to the nearest cluster centre
# The cover adds a cluster at the farthest sample until every sample is within the limit, and the grid must reach
# them as it stands.
proc farthest_sample {samples centres} {
  set worst {0 0 0}
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}
while 1 {
  lassign [farthest_sample $samples $centres] distance x y
  set where [format "(%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$distance <= $limit} break
  if {!$::spare_cover} {
    utl::error FLW 984 [format "spares: row point %s lies %.1f um from the nearest cluster, over %.1f" $where \
      [expr {$distance / double($dbu)}] [expr {$limit / double($dbu)}]]
  }
  puts [format "spares: cluster added for the row point %s at %.1f um" $where [expr {$distance / double($dbu)}]]
  lappend centres [create_cluster [format "spare_c%02d" [llength $centres]] [list $x $y]]
}
close $record
global_connect
puts [format "spares: %d clusters of %d cells and %d tie cells, %d spares, cluster %.1f um wide in %d rows" \
  [llength $centres] [llength $kinds] [llength $ties] [expr {[llength $centres] * [llength $kinds]}] \
  [expr {double($cluster_width) / $dbu}] $levels_per_cluster]
puts [format "spares: farthest row point %.1f um from a cluster centre at %s, limit %.1f" \
  [expr {$distance / double($dbu)}] $where [expr {$limit / double($dbu)}]]
