# Equalizer top, scan shift

# Both clocks at the tester's 20 MHz, still asynchronous to each other
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Shift with the resets held inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

source constraints/common.sdc
source constraints/edge_eq_crossings.sdc

# Tester budget from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports of the clk domain, chains 0 to 7
set clk_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] burst_valid burst_last burst_data[*] est_valid est_last est_data[*] soft_ready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] burst_ready est_ready soft_valid soft_data[*]}]
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_output_delay {*}$outside -max 10.0 $clk_outputs

# Ports of the reg_clk domain, chain 8
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n scan_in[8] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {scan_out[8] reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_input_delay {*}$outside -max 10.0 $reg_inputs
set_output_delay {*}$outside -min 0.0 $reg_outputs
set_output_delay {*}$outside -max 10.0 $reg_outputs
