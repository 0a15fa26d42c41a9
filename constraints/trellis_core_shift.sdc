# Trellis partition, scan shift

# Main clock at the tester's 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]

# Shift with the reset held inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_sync_n]

source constraints/common.sdc

# Shift budget
# The chains run from a top register to scan_in and from scan_out to a top register, and the data ports hold still
# while scan_en is high. Every port gives the top the tester's 10 ns, far inside the 50 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set chain_inputs [get_ports {scan_in[*] tbl_* stg_*}]
set chain_outputs [get_ports {scan_out[*] sv_*}]
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_input_delay {*}$outside -max 10.0 $chain_inputs
set_output_delay {*}$outside -min 0.0 $chain_outputs
set_output_delay {*}$outside -max 10.0 $chain_outputs
