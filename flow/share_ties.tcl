# Shared tie cells

# Read each tie cell's loads
# The floorplan gave every held pin a tie cell of its own. The loads are grouped by polarity, and an SRAM's pins
# also by macro and pin edge, so that no tie net crosses a macro. A tie cell that drives a port keeps it alone.
proc tie_loads {block} {
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  set ports 0
  set ties 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(TIE_HIGH_CELL)} {
      set polarity high
    } elseif {$master eq $::env(TIE_LOW_CELL)} {
      set polarity low
    } else {
      continue
    }
    incr ties
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      incr ports
      continue
    }
    set box [$output getBBox]
    set tie_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set tie_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set key $polarity
      if {[[$load getMaster] isBlock]} {
        set edge [$load getBBox]
        set gaps [list [list south [expr {$y - [$edge yMin] / double($dbu)}]] \
                       [list north [expr {[$edge yMax] / double($dbu) - $y}]] \
                       [list west [expr {$x - [$edge xMin] / double($dbu)}]] \
                       [list east [expr {[$edge xMax] / double($dbu) - $x}]]]
        set side [lindex [lsort -real -index 1 $gaps] 0 0]
        set key "$polarity [$load getName] $side"
      }
      dict lappend groups $key [list $iterm $x $y $inst $tie_x $tie_y]
    }
  }
  return [list $groups $ties $ports]
}

# Pick the tie cells that stay and the loads of each
# The loads are taken from west to east. The first load still free chooses, among the tie cells within reach of it,
# the one that reaches the most free loads, and takes up to the fanout limit of them, nearest first. Each kept tie
# cell stays where detailed placement put it.
proc tie_clusters {loads fanout reach} {
  set loads [lsort -real -index 1 $loads]
  set count [llength $loads]
  set free [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set free $index 1
  }
  set clusters {}
  set used [dict create]
  for {set seed 0} {$seed < $count} {incr seed} {
    if {![dict exists $free $seed]} continue
    lassign [lindex $loads $seed] _ seed_x seed_y

    # Tie cells within reach of the seed, each with the free loads that it reaches
    set best {}
    set best_score {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $loads $index] _ _ _ tie tie_x tie_y
      if {[dict exists $used $tie]} continue
      if {abs($tie_x - $seed_x) + abs($tie_y - $seed_y) > $reach} continue
      # Every load west of the seed is taken already
      set reached {}
      for {set other [expr {$seed + 1}]} {$other < $count} {incr other} {
        lassign [lindex $loads $other] _ x y
        if {$x > $tie_x + $reach} break
        if {![dict exists $free $other]} continue
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {$distance <= $reach} {
          lappend reached [list $other $distance]
        }
      }
      set reached [lrange [lsort -real -index 1 $reached] 0 [expr {$fanout - 2}]]
      set total [tcl::mathop::+ 0 {*}[lmap entry $reached {lindex $entry 1}]]
      set score [list [llength $reached] [expr {-$total}]]
      if {$best_score eq "" || [lindex $score 0] > [lindex $best_score 0] ||
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
        set best [list $tie $tie_x $tie_y [concat $seed [lmap entry $reached {lindex $entry 0}]]]
        set best_score $score
      }
    }
    if {$best eq ""} {
      utl::error FLW 970 "share ties: no tie cell within $reach um of [[[lindex $loads $seed 0] getInst] getName]"
    }
    lassign $best tie tie_x tie_y members
    dict set used $tie 1
    foreach member $members {
      dict unset free $member
    }
    lappend clusters [list $tie $tie_x $tie_y [lmap member $members {lindex $loads $member}]]
  }
  return $clusters
}

proc share_tie_cells {} {
  set block [ord::get_db_block]
  set fanout $::env(TIE_FANOUT)
  set reach $::env(TIE_REACH)
  lassign [tie_loads $block] groups before ports

  # Move every load onto its cluster's tie cell
  set kept 0
  set sizes [dict create]
  set widest 0
  set farthest 0.0
  dict for {key loads} $groups {
    foreach cluster [tie_clusters $loads $fanout $reach] {
      lassign $cluster tie tie_x tie_y members
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      foreach member $members {
        lassign $member iterm x y
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr kept
      dict incr sizes [llength $members]
      set widest [expr {max($widest, [llength $members])}]
      foreach member $members {
        lassign $member _ x y
        set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
      }
    }
  }

  # Remove the tie cells left without a load, with their nets
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $::env(TIE_HIGH_CELL) $::env(TIE_LOW_CELL)]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
  puts [format "share ties: %d tie cells before, %d after (%d shared, %d on ports), %d removed" \
    $before [expr {$before - $removed}] $kept $ports $removed]
  puts [format "share ties: %d groups, largest fanout %d of %d, farthest load %.1f um of %.1f (x + y)" \
    [dict size $groups] $widest $fanout $farthest $reach]
  puts "share ties: tie cells by fanout: [lsort -integer -stride 2 -index 0 $sizes]"
}

share_tie_cells
