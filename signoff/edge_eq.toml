# Sign-off of the top level, truncating revision
include = "signoff/edge_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/base/1_2_yosys.v"
odb = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/closure/6_final.odb"
gds = "build/flow/edge_eq/results/ihp-sg13g2/edge_eq/closure/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edge_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edge_eq_shift.sdc"]

# Scan chains, stitched by location after global placement
# The partition's scan inputs are tied low in the RTL and join the chains in the layout. With scan_en low they reach
# only the unselected inputs of the partition's scan flops, which the partition's own equivalence run shows.
[[inserted]]
hold = { scan_en = 0, "trellis_core/scan_in*" = 0 }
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

# Register map
# Writes use only the low four bits of reg_wdata (SOFT_SHIFT and the three STATUS clears), and these reg_rdata bits are 0
# in every register of the map.
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
         "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
         "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
         "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
         "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable bit above bit 3, and unlisted bits have no effect"

[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]",
         "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the map has these bits, and unlisted bits read 0"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.fwd_req", "u_reg_file.fwd_done", "u_reg_file.clk_ready"]
reason = "request, answer and clk-ready levels of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.fwd_addr", "u_reg_port.fwd_we", "u_reg_port.fwd_wdata"]
reason = "held by the register port from the launch of an access until its answer, and read on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.fwd_rdata"]
reason = "held on clk while fwd_done is high, and captured on reg_clk when the synchronized done rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

# Hardened partition, from its own flow
[[macro]]
name = "trellis_core"
lef = "build/flow/trellis_core/views/trellis_core.lef"
gds = "build/flow/trellis_core/results/ihp-sg13g2/trellis_core/closure/6_final.gds"
lib = { slow = "build/flow/trellis_core/views/trellis_core_slow.lib", typical = "build/flow/trellis_core/views/trellis_core_typ.lib", fast = "build/flow/trellis_core/views/trellis_core_fast.lib" }

# Scan ports in func, where they carry no data: half the period of their chain's clock either side
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

# Power goal of release 1.4 on the sustained workload, the partition included
[[goal]]
figure = "power_mw"
max = 58.0
