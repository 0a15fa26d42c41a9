# Partition views: clock pin

# The top's clock trunk ends in this buffer beside the partition's clock pin (CLOCK_TRUNK_BUFFER of the top).
export VIEW_CLOCK_DRIVER = sg13g2_buf_16

# Slew at the clock pin for each corner, in ns
# Every arc of a view from clk holds the clock slew of the session that wrote it, so the pin is given the slew that the
# top delivers. A value is the slew at the pin that gives the partition's clock-tree root (clkbuf_0_clk) the input
# slew that flat timing of both levels gives it, with the partition's own wire between pin and root timed as in the
# views. Flat timing of release 1.0.1 read 0.095, 0.076 and 0.065 ns at that root, and that wire adds 0.049, 0.046
# and 0.044 ns. The values are fixed here, because the top that delivers the slew is built from these views.
export VIEW_CLOCK_SLEW_slow = 0.046
export VIEW_CLOCK_SLEW_typ = 0.030
export VIEW_CLOCK_SLEW_fast = 0.021

# Flat timing fails where the built top's slew at the pin differs from the value by more than this, in ns
export VIEW_CLOCK_SLEW_TOLERANCE = 0.010
