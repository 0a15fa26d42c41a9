# Stitched netlist of one level

# Read the Liberty views too, so that macro pins are written as buses
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "netlist: [file tail $::env(SCAN_NETLIST)] from [file tail $::env(SCAN_DB)]"
