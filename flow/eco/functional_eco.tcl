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
set handle [open $::env(ECO_CONES)]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    cell {lappend patch_cells [lrange $line 1 end]}
    register {lappend targets [lrange $line 1 end]}
  }
}
close $handle
puts "eco: [llength $patch_cells] cells to add for [llength $targets] register pins"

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
proc patch_net {reference} {
  global block instances new_nets touched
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

# Place the new gates in the reserved area beside soft-value formation
# Each starts at the mean of the pins it connects to, found in a few rounds and held inside the reserve. Detailed
# placement then legalizes them with every other cell locked. The fill stays until the gates are sized, so that the
# reserve, which has none, holds the only free sites.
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

set positions [dict create]
foreach inst $added {
  dict set positions [$inst getName] [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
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
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  set x [expr {int(min(max($x - $width / 2, $x_low), $x_high - $width))}]
  set y [expr {int(min(max($y - $height / 2, $y_low), $y_high - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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

# Size the new gates
# Only the gates of the patch may change size, and nothing is buffered, so no cell is added and no frozen cell moves.
# The global-route wires of these paths read faster than the extracted ones at sign-off, which the margin covers.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set endpoints [lmap target $targets {get_pins "[[dict get $registers [lindex $target 0]] getName]/[lindex $target 1]"}]
puts "eco: changed registers before sizing"
report_checks -path_delay max -to $endpoints -format end -group_path_count 1000

global_route -start_incremental
set masters [dict create]
foreach inst $added {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $masters]]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
unset_dont_touch [get_cells *]
set resized 0
foreach inst $added {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    incr resized
  }
}
puts "eco: $resized new gates resized"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
remove_fillers
check_placement

# Count the added, removed and moved cells
set cells_after [cell_states]
set moved 0
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
    incr moved
  }
}
set outside 0
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
    incr outside
  }
}
puts "eco: cells added [llength $added], removed [llength $removed], moved $moved; $outside added cells off the reserve"

# Report the changed registers' paths on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -to $endpoints -format end -group_path_count 1000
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
