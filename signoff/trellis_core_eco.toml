# Sign-off of the trellis partition's soft-value rounding ECO
# The patched RTL and the ECO's databases are in the folder that the environment variable ECO_BUILD names, which
# flow/eco/eco.mk sets (build/eco unless given).
include = ["signoff/trellis_core.limits.toml", "signoff/trellis_core_eco_frozen.toml"]
design = "designs/trellis_core_eco.json"
patience = 2

[files]
synth = "$ECO_BUILD/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/1_2_yosys.v"
odb = "$ECO_BUILD/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_final.odb"
gds = "$ECO_BUILD/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_final.gds"

# Frozen partition
# The start is the copy of the frozen partition's final database that the patch was applied to. The clock tree,
# ports, pins, outline and every kept cell's place are frozen, and so are the layers above Metal5, which carry only
# the power grid. The cells that the patch changed are excepted in signoff/trellis_core_eco_frozen.toml, which
# flow/eco/frozen_except.py writes from the patch's lists of changed registers, swept gates and resized or moved
# cells, and make eco-signoff stops when the committed file differs from the one that the build gives.
[frozen]
start = "$ECO_BUILD/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_0_base.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# At most 250 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/trellis_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trellis_core_shift.sdc"]

# Scan chains, stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains into the placed netlist, and the RTL ties scan_out low"

# SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Drivers and loads, as at the top
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Boundary budget: registered on both sides, the 7.08 ns left after uncertainty split evenly
[[timing.port]]
name = ["tbl_*", "stg_*", "scan_*", "sv_*", "rst_sync_n"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Test mode selects only the reset bypass, which sits at the top ahead of rst_sync_n
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's boundary carries test_mode as the architecture fixes it, but the one reset bypass that it selects is in the top's reset synchronizer"
