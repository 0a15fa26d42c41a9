# Sign-off of the top's truncating revision 1.3
# A metal-only change of the 1.2 top: spare cells implement the design version and STATUS.SOFT_STALL, and every cell
# and base layer of 1.2 stays. The patched RTL and the revision's layout are in the folder that REV13_BUILD names
# (flow/metal/metal.mk, build/rev13 unless given).
include = "signoff/edge_eq.limits.toml"
design = "designs/edge_eq_13.json"
patience = 3

[files]
synth = "$REV13_BUILD/base/flow/edge_eq/results/ihp-sg13g2/edge_eq/rev13/1_2_yosys.v"
odb = "$REV13_BUILD/base/flow/edge_eq/results/ihp-sg13g2/edge_eq/rev13/6_final.odb"
gds = "$REV13_BUILD/base/flow/edge_eq/results/ihp-sg13g2/edge_eq/rev13/6_final.gds"

# Frozen base layers
# The start is the 1.2 top's final database. Cells, fill, clock tree, ports, pins and outline stay, and so do the
# wires, vias and fill on the layers that the change may not touch.
[frozen]
start = "$REV13_BUILD/base/flow/edge_eq/results/ihp-sg13g2/edge_eq/rev13/6_0_base.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: the 1.2 masks of every base layer and of the upper metal stay as built"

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

# Partition as released in 1.2, from its own sign-off run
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

# Faults in the 1.3 lines
# Each patch applies to the revision's patched RTL in the copy's build folder, which the bench reads through
# REV13_BUILD, so REV13_BUILD must be the relative build/rev13.

# soft_tx: stalled flags a word that moved on
[[fault]]
name = "base13_stalled_moved"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_stalled_moved.patch"
fails = "bench"

# reg_file: clear_stall from bit 2
[[fault]]
name = "base13_clear_bit"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_clear_bit.patch"
fails = "bench"

# reg_file: SOFT_STALL resets to 1
[[fault]]
name = "base13_reset_value"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_reset_value.patch"
fails = "bench"

# reg_file: a clear wins over a set
[[fault]]
name = "base13_clear_wins"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_clear_wins.patch"
fails = "bench"

# reg_file: SOFT_STALL set one cycle late
[[fault]]
name = "base13_set_late"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_set_late.patch"
fails = "bench"

# reg_file: SOFT_STALL read in bit 4
[[fault]]
name = "base13_read_bit"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_read_bit.patch"
fails = "bench"

# reg_file: rst_n leaves SOFT_STALL
[[fault]]
name = "base13_no_reset"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_no_reset.patch"
fails = "bench"

# edge_eq: stalled left open at soft_tx
[[fault]]
name = "base13_unconnected"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_unconnected.patch"
fails = "bench"

# edge_eq: SOFT_STALL set from soft_ready
[[fault]]
name = "base13_from_ready"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_from_ready.patch"
fails = "bench"

# reg_file: design versions swapped
[[fault]]
name = "base13_version"
build = "patch --no-backup-if-mismatch -s -p1 -d build/rev13/base < tests/cases/faults13/base_version.patch"
fails = "bench"
