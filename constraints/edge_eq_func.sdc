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

# Scan ports, south
# They carry no data in func, and get half the period on either side of the pin.
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 3.65 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 3.65 [get_ports {scan_out[*]}]

# Register port, north
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
