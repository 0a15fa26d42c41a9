# Sign-off of the top level
include = "signoff/edge_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/base/1_2_yosys.v"
odb = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/base/6_final.odb"
gds = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edge_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edge_eq_shift.sdc"]

# Scan chains, stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains into the placed netlist, and the RTL ties scan_out low"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Hardened partition, from its own flow
[[macro]]
name = "trellis_core"
lef = "build/flow/trellis_core/views/trellis_core.lef"
gds = "build/flow/trellis_core/results/ihp-sg13g2/trellis_core/closure/6_final.gds"
lib = { slow = "build/flow/trellis_core/views/trellis_core_slow.lib", typical = "build/flow/trellis_core/views/trellis_core_typ.lib", fast = "build/flow/trellis_core/views/trellis_core_fast.lib" }
