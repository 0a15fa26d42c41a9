# Hardened trellis partition: targets of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.3
uncertainty_ns = [0.05, 0.22]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]
