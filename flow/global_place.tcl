# After global placement

source $::env(FLOW_DIR)/stitch.tcl
# ORFS sources this hook inside a procedure, and the spare stage's procedures share its variables at the global level.
uplevel #0 [list source $::env(FLOW_DIR)/spares.tcl]
