# Hand-off views of the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# Read the functional constraints with the tree built and no input drivers, and the extracted wires
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file rootname $::env(HANDOFF_DB)].spef

# Write the timing view of the one corner loaded
# Each corner has a session of its own, because with several corners loaded every view gets the slow delays.
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(HANDOFF_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "handoff: timing of $corner from [file tail $::env(HANDOFF_DB)]"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  puts "handoff: abstract $::env(DESIGN_NAME).lef"
}
