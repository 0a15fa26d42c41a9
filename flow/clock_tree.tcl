# Timing repair after the clock tree

source $::env(FLOW_DIR)/connect.tcl

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built. ORFS has
# unset SDC_FILE by now, so the file comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tree: constraints read again from [file tail $::env(FLOW_SDC)]"
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Legalize the new cells
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
