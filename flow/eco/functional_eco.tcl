# Functional ECO of the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(FLOW_DIR)/connect.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Record every cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set states [$inst getName] "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  return $states
}

set cells_before [cell_states]

# Index the cells by their plain names
# The database escapes the brackets of names that Yosys wrote as escaped identifiers. A register is also found by
# the name before its $ suffix, which tells only how it was mapped.
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set instances $plain $inst
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split $plain \$] 0] $inst
  }
}

# Read the patch
set patch_cells {}
set targets {}
set choices [dict create]
set resizes {}
set handle [open $::env(ECO_CONES)]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    cell {lappend patch_cells [lrange $line 1 end]}
    register {lappend targets [lrange $line 1 end]}
    choice {dict set choices [lindex $line 1] [lrange $line 2 end]}
    resize {lappend resizes [lrange $line 1 end]}
  }
}
close $handle
puts "eco: [llength $patch_cells] cells to add for [llength $targets] register pins"

# Rank the equal nets that a new load may take by their setup slack at sign-off
# The frozen partition's sign-off parasitics time the database as it stands. A new load then goes to the net with the
# most slack that has room, and never lengthens a near-critical frozen path, as the trial's loads on the shifter's
# select buffers did.
read_spef $::env(ECO_SPEF)
proc reference_slack {reference} {
  if {[regexp {^pin:(.+):(\w+)$} $reference -> name pin]} {
    set object [get_pins [string map {[ \\[ ] \\]} $name/$pin]]
  } else {
    set object [get_ports [string map {[ \\[ ] \\]} [string range $reference 5 end]]]
  }
  set slack [get_property $object slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

set ranked [dict create]
dict for {token candidates} $choices {
  set list {}
  foreach candidate $candidates {
    regexp {^(.+)=(\d+)$} $candidate -> reference room
    lappend list [list $reference $room [reference_slack $reference]]
  }
  dict set ranked $token [lsort -real -decreasing -index 2 [lsort -integer -decreasing -index 1 $list]]
}

# Record the global route's guides of every net
# Where the patch's new nets overflow a gcell, the incremental global route routes every net across it again, frozen
# nets too, and the detailed router follows their new guides. On the release 1.2 base that took frozen nets of the
# soft-value paths that the patch never touched on detours: the shifter output _093096_ went from 212 to 500 um (35
# to 87 fF at sign-off), and the worst soft value to -0.83 ns at sign-off where the step read +0.043 ns on the base's
# parasitics. Every untouched net therefore gets the guides of the base back after each incremental route, so that
# the detailed router keeps it where sign-off timed it, and the overflow that is left is the detailed router's to
# clear beside the patch.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

set base_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_guides [$net getName] [net_guides $net]
  }
}

proc restore_guides {} {
  global block base_guides touched
  set tech [ord::get_db_tech]
  set restored 0
  dict for {name guides} $base_guides {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_guides $net] eq $guides} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via x_low y_low x_high y_high congested
      set box [odb::Rect]
      $box init $x_low $y_low $x_high $y_high
      odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box \
        $congested
    }
    incr restored
  }
  puts "eco: guides of $restored untouched nets restored to the base's"
}

# Start the incremental global route
global_route -start_incremental

# Disconnect the changed register pins and collect their old cones
set touched [dict create]
set cone [dict create]
set stack {}
foreach target $targets {
  lassign $target register pin
  if {![dict exists $registers $register]} {
    utl::error FLW 970 "eco: no register $register in the database"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    lappend stack $net
  }
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
puts "eco: [dict size $cone] cells in the old cones"

# Resolve a reference of the patch to a net of the database
# A new net takes a number, and an existing one names the instance and pin that drive it, or its port.
set new_nets [dict create]
set tapped [dict create]
proc patch_net {reference} {
  global block instances new_nets touched ranked tapped
  if {[regexp {^fn:\d+$} $reference]} {
    set token $reference
    set candidates [dict get $ranked $token]
    set index [lsearch -index 1 -regexp $candidates {^[1-9]}]
    if {$index < 0} {
      utl::error FLW 973 "eco: no net of $token has room for another load"
    }
    lassign [lindex $candidates $index] reference room slack
    dict set ranked $token [lreplace $candidates $index $index [list $reference [incr room -1] $slack]]
    set tapped_slack $slack
  }
  if {[regexp {^net:(\d+)$} $reference -> number]} {
    if {![dict exists $new_nets $number]} {
      dict set new_nets $number [odb::dbNet_create $block eco_soft_net_$number]
    }
    set net [dict get $new_nets $number]
  } elseif {[regexp {^pin:(.+):(\w+)$} $reference -> name pin]} {
    set iterm [[dict get $instances $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_soft_net_[string map {\[ _ \] _ . _ \$ _} $name]_$pin]
      $iterm connect $net
    }
  } elseif {[regexp {^port:(.+)$} $reference -> port]} {
    set net [[$block findBTerm $port] getNet]
  } else {
    utl::error FLW 971 "eco: cannot read the reference $reference"
  }
  dict set touched [$net getName] 1
  if {[info exists tapped_slack]} {
    dict set tapped [$net getName] $tapped_slack
  }
  return $net
}

# Add the new gates and connect the changed register pins
set added {}
set added_names [dict create]
foreach cell $patch_cells {
  set master [$db findMaster [lindex $cell 0]]
  set inst [odb::dbInst_create $block $master eco_soft_[llength $added]]
  foreach connection [lrange $cell 1 end] {
    regexp {^(\w+)=(.+)$} $connection -> pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  dict set added_names [$inst getName] 1
}
foreach target $targets {
  lassign $target register pin reference
  [[dict get $registers $register] findITerm $pin] connect [patch_net $reference]
}
global_connect

# Sweep the old gates that nothing reads any more
# An antenna diode on a swept net goes with it.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

proc live_outputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $cone {
    if {[live_outputs $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] 1
      if {![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend removed [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    dict unset cone $name
    set sweeping 1
  }
}
puts "eco: [llength $removed] cells swept"

# Size up the frozen drivers of the rounding path
# The changed cones list them, found by what they drive. These cells keep their connections and their place, and only
# take a stronger master where it fits on free sites beside them, filler sites counting as free, and they stay locked
# in the legalization below. On the release 1.2 base, with the resized cells left free there, legalization moved 27 of
# 30 repeaters in the dense rows beside the reserve by up to 52 um, and the detailed router's repair around their new
# wires rerouted frozen nets of the soft-value paths: the shifter output _093096_ went from 212 to 500 um (35 to 87 fF
# at sign-off), and the worst soft value from the step's +0.090 ns to -1.694 ns at sign-off. A cell that does not fit
# keeps its master and its place.
proc free_sites_box {inst master} {
  global block row_span row_cells
  set box [$inst getBBox]
  set grow [expr {[$master getWidth] - [$box getDX]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set y [$box yMin]
  if {![dict exists $row_span $y]} {
    return {}
  }
  lassign [dict get $row_span $y] row_low row_high
  # The wider cell keeps its left edge where the sites to its right are free, else it grows leftwards by whole sites
  for {set shift 0} {$shift <= $grow} {incr shift $site} {
    set x_low [expr {[$box xMin] - $shift}]
    set x_high [expr {$x_low + [$master getWidth]}]
    if {$x_low < $row_low || $x_high > $row_high} continue
    set clear 1
    foreach other [dict get $row_cells $y] {
      lassign $other name other_low other_high
      if {$name eq [$inst getName]} continue
      if {$other_high > $x_low && $other_low < $x_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x_low
    }
  }
  return {}
}

set resized_frozen [dict create]
# Index the rows and the cells in them, fillers left out, since the patch removes them before legalization
proc index_rows {} {
  global block row_span row_cells
  set row_span [dict create]
  set row_cells [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict set row_span [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    dict set row_cells [$row_box yMin] {}
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $row_cells $y]} {
        dict lappend row_cells $y [list [$inst getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

# Give a frozen cell a stronger master on the free sites beside it, or return 0 where it does not fit
proc resize_in_place {inst master} {
  global row_cells touched resized_frozen
  set new_x [free_sites_box $inst $master]
  if {$new_x eq ""} {
    return 0
  }
  set row_y [[$inst getBBox] yMin]
  if {![dict exists $resized_frozen [$inst getName]]} {
    dict set resized_frozen [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
  $inst setLocation $new_x $row_y
  # Record the wider cell in its row, so that a neighbour resized after it does not take the same sites
  set row [dict get $row_cells $row_y]
  set index [lsearch -index 0 -exact $row [$inst getName]]
  dict set row_cells $row_y [lreplace $row $index $index [list [$inst getName] $new_x \
    [expr {$new_x + [$master getWidth]}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return 1
}

set kept_masters 0
index_rows
foreach entry $resizes {
  lassign $entry name master_name
  if {![dict exists $instances $name]} {
    utl::error FLW 974 "eco: no cell $name to resize"
  }
  set inst [dict get $instances $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "eco: no master $master_name for $name"
  }
  set old_master [[$inst getMaster] getName]
  if {![resize_in_place $inst $master]} {
    puts "eco: $name kept as $old_master, since $master_name finds no free sites beside it"
    incr kept_masters
    continue
  }
  puts "eco: $name resized from $old_master to $master_name in place"
}
puts "eco: [dict size $resized_frozen] frozen cells resized in place, $kept_masters kept their master for want of free sites"

# Open the reserved area beside soft-value formation
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  utl::error FLW 972 "eco: [llength $blockages] placement blockages, where the reserve should be the only one"
}
set reserve [[lindex $blockages 0] getBBox]
set x_low [$reserve xMin]
set y_low [$reserve yMin]
set x_high [$reserve xMax]
set y_high [$reserve yMax]
odb::dbBlockage_destroy [lindex $blockages 0]
puts [format "eco: reserve of %.1f x %.1f um at (%.1f, %.1f)" [ord::dbu_to_microns [expr {$x_high - $x_low}]] \
  [ord::dbu_to_microns [expr {$y_high - $y_low}]] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low]]

# Place the new gates
# An inverter of a frozen net sits at that net's driver, so that it takes the only new load there. A gate that loads a
# changed register sits between the register and its late inputs, the frozen nets under ECO_ISOLATE_SLACK and the
# inverters of such nets, so that those wires stay short and the long ones fall on early inputs from the reserve. Every
# other gate starts at the reserve's centre, moves in a few rounds to the mean of the pins it connects to, and is held
# inside the reserve. Detailed placement then legalizes them with every other cell locked.
set loading [dict create]
foreach target $targets {
  lassign $target register pin
  dict set loading [[[[dict get $registers $register] findITerm $pin] getNet] getName] 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late {net} {
  global tapped
  return [expr {[dict exists $tapped [$net getName]] && [dict get $tapped [$net getName]] < $::env(ECO_ISOLATE_SLACK)}]
}

set fixed [dict create]
foreach inst $added {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $added_names [[$driver getInst] getName]]} {
    dict set fixed [$inst getName] [centre [$driver getInst]]
  }
}

foreach inst $added {
  set output [[$inst getFirstOutput] getNet]
  if {![dict exists $loading [$output getName]]} continue
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [centre [$iterm getInst]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set source [[$net getFirstOutput] getInst]
    if {[dict exists $fixed [$source getName]] && [late [[$source findITerm A] getNet]]} {
      lappend points [dict get $fixed [$source getName]]
    } elseif {![dict exists $added_names [$source getName]] && [late $net]} {
      lappend points [centre $source]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set fixed [$inst getName] [list $x $y]
}

set positions [dict create]
foreach inst $added {
  dict set positions [$inst getName] [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}
set positions [dict merge $positions $fixed]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[dict exists $fixed [$inst getName]]} continue
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $positions [$neighbour getName]]} {
          lassign [dict get $positions [$neighbour getName]] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $height / 2}]
  if {![dict exists $fixed [$inst getName]]} {
    set x [expr {min(max($x, $x_low), $x_high - $width)}]
    set y [expr {min(max($y, $y_low), $y_high - $height)}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Shield the near-critical frozen nets from the far loads of the patch
# A frozen net whose slack at sign-off is under ECO_SHIELD_SLACK drives its new loads in the reserve through a buffer
# of its own at its driver, so that it takes one pin and no long wire. The trial's miss came from such wires, and so
# did the second quantizer's on a truncated bit with 1.76 ns of slack.
set reach [ord::microns_to_dbu 25]
set shielded 0
dict for {name slack} $tapped {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$slack >= $::env(ECO_SHIELD_SLACK) || $driver eq "NULL"} continue
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $added_names [$inst getName]] || [dict exists $fixed [$inst getName]]} continue
    set load [$inst getBBox]
    if {abs([$load xMin] - $x) + abs([$load yMin] - $y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_soft_[llength $added]]
  set branch [odb::dbNet_create $block eco_soft_net_shield_$shielded]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set added_names [$buffer getName] 1
  dict set touched [$branch getName] 1
  puts [format "eco: %s (slack %.3f ns) drives %d new loads through %s" $name $slack [llength $far] [$buffer getName]]
  incr shielded
}
global_connect
puts "eco: $shielded frozen nets shielded"

remove_fillers

# Keep a free site on each side of every new gate
# Packed without gaps, the patch left Metal2 spacing violations beside a clock root wire over the reserve that the
# detailed router did not clear in ten iterations.
set_placement_padding -instances [get_cells eco_soft_*] -left 1 -right 1

# Legalize with every kept cell locked, and give each its own status back after, so that FIRM cells stay FIRM
proc legalize_new_cells {} {
  global block cells_before
  set held [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      dict set held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
}

legalize_new_cells

# Destroy the wires of every net whose pins changed, and route them again
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed, [dict size $touched] nets touched"
global_route -end_incremental
restore_guides

# Time the patch on sign-off parasitics for the frozen nets
# The frozen partition's sign-off parasitics time each net that the patch left alone, and the global route's estimate
# each net that it touched. A read_spef sets aside every estimate made before it, which left the touched nets of 1.1
# with their pin loads alone and the soft values 1.36 ns faster than sign-off. The estimate is therefore written to a
# file and read after the frozen nets, in the sign-off file's capacitance unit, which holds sign-off's scale of 1.12
# for the slow corner.
set frozen_spef $::env(RESULTS_DIR)/5_0_frozen_nets.spef
set touched_spef $::env(RESULTS_DIR)/5_0_touched_nets.spef
proc time_on_frozen_parasitics {} {
  global touched frozen_spef touched_spef
  set handle [open $frozen_spef.skip w]
  foreach name [dict keys $touched] {
    puts $handle [string map {\\ {}} $name]
  }
  close $handle
  exec awk {
    FNR == NR { skip[$1] = 1; next }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*(PORTS|D_NET)/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in skip) dropped[$1] = 1 }
    /^\*D_NET/ { name = $2; gsub(/\\/, "", name); keep = !(($2 in dropped) || (name in skip)); in_net = 1 }
    !in_net || keep { print }
    /^\*END/ { in_net = 0 }
  } $frozen_spef.skip $::env(ECO_SPEF) > $frozen_spef
  estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_0_estimate.spef
  exec awk -v unit=[exec grep -m1 {^\*C_UNIT} $::env(ECO_SPEF)] {
    FNR == NR { keep[$1] = 1; next }
    /^\*C_UNIT/ { print unit; next }
    /^\*D_NET/ { name = $2; gsub(/\\/, "", name); in_net = 1; take = (name in keep) }
    !in_net || take { print }
    /^\*END/ { in_net = 0 }
  } $frozen_spef.skip $::env(RESULTS_DIR)/5_0_estimate_slow.spef > $touched_spef
  read_spef $frozen_spef
  read_spef $touched_spef
}

proc worst_soft_value {} {
  global endpoints
  set worst [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
  puts [format "eco: worst soft value %+.3f ns" $worst]
}

set_propagated_clock [all_clocks]
time_on_frozen_parasitics
set endpoints [lmap target $targets {get_pins "[[dict get $registers [lindex $target 0]] getName]/[lindex $target 1]"}]
puts "eco: changed registers before sizing"
report_checks -path_delay max -to $endpoints -format end -group_path_count 1000
worst_soft_value

# Buffer the long wires from the reserve
# A new gate in the reserve whose output is under ECO_SETUP_MARGIN drives its loads beyond 25 um through a buffer of
# its own at its output. The xnor2_1 of the second quantizer's increment drove 110 fF so, and has no larger size.
global_route -start_incremental
set buffered 0
foreach inst $added {
  if {[dict exists $fixed [$inst getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
  if {![string is double -strict $slack] || $slack >= $::env(ECO_SETUP_MARGIN)} continue
  lassign [centre $inst] x y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [centre [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_soft_[llength $added]]
  set branch [odb::dbNet_create $block eco_soft_net_long_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set added_names [$buffer getName] 1
  dict set touched [$branch getName] 1
  puts [format "eco: %s (slack %.3f ns) drives %d far loads through %s" [$inst getName] $slack [llength $far] \
    [$buffer getName]]
  incr buffered
}
global_connect
puts "eco: $buffered long wires buffered"

# Size the new gates
# Only the gates of the patch may change size, and nothing more is buffered, so no frozen cell is touched. The other
# cells are held by dont_touch for the repair, and it is cleared after only on those that lacked it, so that the
# spare cells keep theirs.
set masters [dict create]
foreach inst $added {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $masters [$inst getName]]} {
    lappend held_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set resized 0
foreach inst $added {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    incr resized
  }
}
puts "eco: $resized new gates resized"

# Guard the frozen paths that the patch's wires may slow
# The patch's detailed route moves wires beside frozen nets, and their coupling slows frozen paths a little. On the
# release 1.2 base the loop, at +0.011 ns in the base, read -0.0004 ns at sign-off after the patch: its net _006167_
# kept its route and gained 0.7 fF. Each path whose setup slack on the step's timing is under ECO_FROZEN_GUARD
# therefore has its cells sized up in place, from its endpoint back to its startpoint, where a stronger master of the
# same kind fits on the free sites beside the cell and raises the path's slack. A cell that does not help keeps its
# master.
proc larger_master {master} {
  global db
  if {![regexp {^(.+)_(\d+)$} [$master getName] -> kind drive]} {
    return NULL
  }
  set best NULL
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)_(\d+)$} [$other getName] -> other_kind other_drive] || $other_kind ne $kind ||
          $other_drive <= $drive} continue
      if {$best ne "NULL" && $other_drive >= $best_drive} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$other getName]]} {
          set usable 0
        }
      }
      if {$usable} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Each path is taken as odb objects before any change, since a change of master leaves the timer's path objects stale
proc guard_paths {} {
  global cells_before
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_FROZEN_GUARD) -group_path_count 100 \
                      -endpoint_path_count 1] {
    set end [sta::sta_to_db_pin [$path_end pin]]
    if {$end eq "NULL"} continue
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL" || [[$inst getMaster] isSequential]} break
      if {[$inst isDoNotTouch] || ![dict exists $cells_before [$inst getName]]} continue
      lappend cells $inst
    }
    lappend paths [list "[[$end getInst] getName]/[[$end getMTerm] getName]" $cells]
  }
  return $paths
}

proc guard_path {end_name cells} {
  global resized_frozen
  set slack [get_property [get_pins $end_name] slack_max]
  set grown 0
  foreach inst $cells {
    if {$slack >= $::env(ECO_FROZEN_GUARD)} break
    set master [$inst getMaster]
    set larger [larger_master $master]
    if {$larger eq "NULL"} continue
    set location [$inst getLocation]
    set was_resized [dict exists $resized_frozen [$inst getName]]
    if {![resize_in_place $inst $larger]} continue
    set new_slack [get_property [get_pins $end_name] slack_max]
    if {$new_slack > $slack + 0.001} {
      puts [format "eco: guard %s: %s from %s to %s, %+.3f to %+.3f ns" $end_name [$inst getName] [$master getName] \
        [$larger getName] $slack $new_slack]
      set slack $new_slack
      incr grown
    } else {
      $inst swapMaster $master
      $inst setLocation {*}$location
      if {!$was_resized} {
        dict unset resized_frozen [$inst getName]
      }
      index_rows
    }
  }
  return $grown
}

index_rows
set guarded 0
set guard_cells 0
foreach path [guard_paths] {
  incr guarded
  incr guard_cells [guard_path {*}$path]
}
puts "eco: $guarded paths under the guard of $::env(ECO_FROZEN_GUARD) ns, $guard_cells frozen cells sized up in place"

legalize_new_cells
global_route -end_incremental
restore_guides
check_placement

# Count the added, removed, resized and moved cells
set cells_after [cell_states]
set added_count 0
set outside 0
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} continue
  incr added_count
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
    incr outside
  }
}
set moved {}
set resized_count 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} continue
  set after [dict get $cells_after $name]
  if {[lrange $after 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
  if {[lindex $after 0] ne [lindex $state 0]} {
    incr resized_count
  }
}
puts "eco: cells added $added_count, removed [llength $removed], resized $resized_count, moved [llength $moved];\
  $outside added cells off the reserve"
foreach name $moved {
  puts "eco: moved $name"
}

# List the frozen cells that the patch resized or moved
set handle [open $::env(RESULTS_DIR)/eco_changed.txt w]
foreach name [lsort -unique [concat [dict keys $resized_frozen] $moved]] {
  set before [lindex [dict get $cells_before $name] 0]
  set after [lindex [dict get $cells_after $name] 0]
  set place [expr {[lsearch -exact $moved $name] >= 0 ? "moved" : "in_place"}]
  puts $handle "[string map {\\ {}} $name] $before $after $place"
}
close $handle

# Report the changed registers' paths
time_on_frozen_parasitics
report_checks -path_delay max -to $endpoints -format end -group_path_count 1000
worst_soft_value
report_checks -path_delay min -to $endpoints -format end -group_path_count 1000
report_checks -path_delay max -to $endpoints -fields {fanout cap slew}

# Destroy the nets that the sweep left empty
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
