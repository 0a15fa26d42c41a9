# Hand-off views of one level

source $::env(PROJECT_ROOT)/flow/handoff_timing.tcl
set corner [lindex $corners 0]
set out $::env(HANDOFF_DIR)
file mkdir $out
puts "handoff: $level $::env(HANDOFF_REVISION) at the $corner corner"

# Read the implementation constraints with the tree built and no input drivers
# They are the functional ones with scan_en left free, so that one view holds the arcs of func and shift.
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${level}_flow.sdc
read_parasitics
check_parasitics

# Give the partition's clock pin the slew that the top delivers, as its views in the flow have
if {$level eq "trellis_core"} {
  set_input_transition $::env(VIEW_CLOCK_SLEW_$corner) [get_ports clk]
  puts "handoff: clock pin slew $::env(VIEW_CLOCK_SLEW_$corner) ns"
}

# Write the timing view of the one corner loaded
# Each corner has a session of its own, because with several corners loaded every view gets the slow delays.
write_timing_model -scene $corner -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff: wrote ${level}_$corner.lib"

# Write the abstract once, every layer that the level uses obstructed
# The partition's abstract leaves TopMetal1 to its supply pins as the top's own view of it does, because the top's
# stripes run on over it.
if {$corner eq "slow"} {
  source $::env(PROJECT_ROOT)/flow/abstract.tcl
  write_level_abstract $out/$level.lef [expr {$level eq "trellis_core"}]
  puts "handoff: wrote $level.lef"
}

# List the spare cells once, for a metal-only change
# Each place is the cell's lower left corner in the level's own coordinates, so the partition's list does not include
# the partition's offset in the top. The last column names the revision whose change uses the spare, from the change
# list that HANDOFF_SPARE_USE gives for a revision made by one, and is empty for every other spare.
if {$corner eq "slow"} {
  set revision $::env(HANDOFF_REVISION)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  if {![dict size $cells]} {
    error "no spare cell in $level"
  }

  # Read the spares that the revision uses
  set used [dict create]
  if {[info exists ::env(HANDOFF_SPARE_USE)]} {
    set handle [open $::env(HANDOFF_SPARE_USE)]
    set header [gets $handle]
    if {$header ne "revision,instance,cell,cluster,term"} {
      error "$::env(HANDOFF_SPARE_USE) starts with $header"
    }
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] row_revision name cell
      if {$row_revision ne $revision} continue
      if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
        error "$::env(HANDOFF_SPARE_USE) gives $name as a $cell, which $level does not have"
      }
      dict set used $name $revision
    }
    close $handle
    if {![dict size $used]} {
      error "$::env(HANDOFF_SPARE_USE) lists no spare for $revision"
    }
  }

  # Write one line for each spare
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [$inst getLocation] x y
    lappend spares [format "%s,%s,%.3f,%.3f,%s,%s" $name [dict get $cells $name] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] \
      [expr {[dict exists $used $name] ? $revision : ""}]]
  }
  set handle [open $out/${level}_spares.csv w]
  puts $handle "instance,cell,x_um,y_um,orientation,used_by"
  puts $handle [join [lsort $spares] \n]
  close $handle
  puts "handoff: wrote ${level}_spares.csv, [llength $spares] spares, [dict size $used] used by $revision"
}
