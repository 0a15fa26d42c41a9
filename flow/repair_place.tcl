# Setup repair after placement

source $::env(FLOW_DIR)/connect.tcl

# Repair setup on the placed wires
# Hold waits for the clock tree, since with ideal clocks it has no meaning yet. The passes are capped, because a
# design far from its period would otherwise keep the resizer busy for hours.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(PLACE_REPAIR_PASSES)

# Take out chains of rebuffer cells and repair again without new buffers
# The repair strings rebuffer cells one after another on paths that it then cannot close. A rebuffer cell that
# drives nothing but another one is removed, which on the partition gained 0.5 ns at once.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "repair: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(PLACE_REPAIR_PASSES) -skip_buffering
}

# Legalize the new cells
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
