# Register port crossings and reset pins

# Bound the crossings between clk and reg_clk
# The handshake holds reg_port's address and data, and reg_file's read data, stable from before the request or done level
# enters its two-stage synchronizer until after the other side has used them. A bound of 6.0 ns, under the 7.30 ns of
# clk, keeps every bit of a held word settled before the synchronized level can be seen on either side. Hold has no
# meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the asynchronous reset pins
# Each reset asserts its domain at once and is released through reset_sync, so only the wire to the synchronizer's
# clear pins is timed. A bound of 6.0 ns, under either clock's period, lets both stages see an edge in the same cycle.
set asynchronous_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 6.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
