# Trellis partition, functional mode

# Main clock
create_clock -name clk -period 7.30 [get_ports clk]

# Test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Boundary budget
# Every data, control and scan port is registered on both sides, so a boundary path is one clock-to-output, buffered wire
# on both sides of the edge and one setup, with no logic. Of the 7.30 ns period, 0.22 ns of setup uncertainty leaves
# 7.08 ns, split evenly. The top gets 3.5 ns for its register and its wire to the edge, and the partition keeps
# 3.58 ns from the edge to its register, or from its register to the edge. Hold is checked from an arrival at the mean
# clock edge, which leaves the top's clock-to-output as margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_inputs [get_ports {tbl_* stg_* scan_in[*]}]
set boundary_outputs [get_ports {sv_* scan_out[*]}]
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_input_delay {*}$outside -max 3.5 $boundary_inputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs
set_output_delay {*}$outside -max 3.5 $boundary_outputs

# Synchronized reset
# The top releases rst_sync_n from the last stage of its reset synchronizer on clk, so the release is a boundary path
# with the same budget, checked by recovery and removal at every register that it clears.
set_input_delay {*}$outside -min 0.0 [get_ports rst_sync_n]
set_input_delay {*}$outside -max 3.5 [get_ports rst_sync_n]
