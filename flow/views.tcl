# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# Read the constraints with the tree's latencies, from a database that has a tree
set routed [file exists [file rootname $::env(VIEW_DB)].spef]
set ::clock_tree_built [expr {$routed || [string match 4_* [file tail $::env(VIEW_DB)]]}]
set ::timing_view 1
read_sdc $::env(PROJECT_ROOT)/constraints/trellis_core_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the wires that sign-off times for this corner, else estimate them from the placement
# The flow's own extraction of the routed database is not scaled as sign-off's is, and gave the tree 0.2 ns less
# latency at the slow corner, so a routed database must come with sign-off's parasitics.
if {$routed} {
  if {![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)]} {
    utl::error FLW 940 "views: no sign-off parasitics for [file tail $::env(VIEW_DB)] (VIEW_SPEF)"
  }
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
puts "views: clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], wires [expr {$routed ? "from [file tail $::env(VIEW_SPEF)]" : {estimated}}]"

# Give the clock pin the slew that the top delivers
# The view's arcs are indexed by output load alone, so each arc from clk keeps this session's clock slew.
set corner [lindex $::env(CORNERS) 0]
set clock_slew $::env(VIEW_CLOCK_SLEW_$corner)
set_input_transition $clock_slew [get_ports clk]

# Record the slew at each load of the clock pin, which flat timing compares with the top as built
file mkdir $::env(VIEW_DIR)
set handle [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.clock_slew w]
puts $handle "pin clk [format %.4f $clock_slew]"
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max_rise]
  puts $handle "load [get_full_name $pin] [format %.4f $slew]"
  puts [format "views: clock slew %.3f ns at %s with %.3f ns at the pin" $slew [get_full_name $pin] $clock_slew]
}
close $handle

# Write the timing view of the one corner loaded
# Each corner has a session of its own, because with several corners loaded every view gets the slow clock-to-output.
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "views: timing of $corner from [file tail $::env(VIEW_DB)]"

# Record the registers' mean clock arrival behind the clock pin, which the top's trunk makes up for
# The pin is driven as the top's trunk drives it, by the feed's last buffer, so that the figure includes the
# slew at the pin. With no driver it read 40 ps short of flat timing at the slow corner.
set_driving_cell -lib_cell $::env(VIEW_CLOCK_DRIVER) [get_ports clk]
set latency [mean_clock_arrival clk]
set handle [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $handle [format %.4f $latency]
close $handle
puts "views: mean clock arrival at $corner [format %.3f $latency] ns, clock pin driven by $::env(VIEW_CLOCK_DRIVER)"

# Write the abstract, with every signal layer obstructed and TopMetal1 left to the supply pins
if {$corner eq "slow"} {
  source $::env(PROJECT_ROOT)/flow/abstract.tcl
  set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_level_abstract $lef 1
  file copy -force $::env(RESULTS_DIR)/cell_area.txt $::env(VIEW_DIR)/cell_area.txt
  puts "views: abstract [file tail $lef]"
}
