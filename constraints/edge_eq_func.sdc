# Equalizer top, functional mode

# Main clock
create_clock -name clk -period 7.30 [get_ports clk]

# Register clock, asynchronous to clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source constraints/edge_eq_crossings.sdc

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Burst link, west
set_input_delay {*}$outside -min 0.0 [get_ports {burst_valid burst_last burst_data[*]}]
set_input_delay {*}$outside -max 2.9 [get_ports {burst_valid burst_last burst_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports burst_ready]
set_output_delay {*}$outside -max 2.9 [get_ports burst_ready]

# Estimate link, west
set_input_delay {*}$outside -min 0.0 [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$outside -max 3.3 [get_ports {est_valid est_last est_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports est_ready]
set_output_delay {*}$outside -max 3.3 [get_ports est_ready]

# Soft-value link, east
set_input_delay {*}$outside -min 0.0 [get_ports soft_ready]
set_input_delay {*}$outside -max 4.75 [get_ports soft_ready]
set_output_delay {*}$outside -min 0.0 [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$outside -max 4.75 [get_ports {soft_valid soft_data[*]}]

# Scan ports of chains 0 to 7, south
# They carry no data in func, and get half the period on either side of the pin.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_input_delay {*}$outside -max 3.65 $clk_scan_inputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs
set_output_delay {*}$outside -max 3.65 $clk_scan_outputs

# Register port, north
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports of chain 8, on reg_clk like its flops, with half that period on either side of the pin
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[8]}]
