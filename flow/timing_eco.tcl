# Timing repair on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/connect.tcl
set block [ord::get_db_block]

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Time on the flow's extraction, with the capacitance of each corner
# The extraction is nominal. Sign-off's slow corner takes 1.12 times its capacitance and the fast corner 0.88, with
# the same resistance, which on the first routed build moved the loop's setup slack from +0.21 ns to -0.14 ns. Each
# corner therefore reads a copy whose capacitance unit is scaled.
proc read_corner_spef {spef} {
  set scales [dict create slow 1.12 fast 0.88]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    utl::error FLW 962 "eco: [file tail $spef] has no capacitance unit of 1 pF to scale"
  }
  foreach corner $::env(CORNERS) {
    set copy $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF"]
    close $handle
    read_spef -corner $corner $copy
    file delete $copy
  }
}
read_corner_spef $::env(RESULTS_DIR)/6_0_routed.spef
puts "eco: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Record every cell's master and place and every net's pins
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set states [$inst getName] "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set pins_before [net_pins]

# Free the fill sites and repair setup on the critical paths
# The margin covers the difference between the two extractions' rules.
set setup_margin 0.05
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the resized and new cells, and fill again
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Destroy the wires of every net whose pins changed or moved
set cells_after [cell_states]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set touched [dict create]
foreach name $moved {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $moved] cells changed or moved, [dict size $touched] nets touched, $destroyed wires destroyed"

# Route the touched nets
global_route -end_incremental
set_propagated_clock [all_clocks]
set arguments ""
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 960 "eco: the design has unrouted nets"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
if {$violations > 0} {
  utl::error FLW 961 "eco: $violations routing violations"
}

# Time the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_corner_spef $::env(OBJECTS_DIR)/eco.spef
puts "eco: after repair and routing"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
