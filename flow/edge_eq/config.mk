# Equalizer top

export DESIGN_NAME = edge_eq
export DESIGN_NICKNAME = edge_eq

# Memories and the hardened partition
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export HARD_BLOCK = trellis_core
BLOCK_VIEWS = $(FLOW_BUILD)/trellis_core/views
BLOCK_LEFS = $(BLOCK_VIEWS)/trellis_core.lef
BLOCK_GDS = $(FLOW_BUILD)/trellis_core/results/ihp-sg13g2/trellis_core/closure/6_final.gds
BLOCK_SLOW_LIBS = $(BLOCK_VIEWS)/trellis_core_slow.lib
BLOCK_FAST_LIBS = $(BLOCK_VIEWS)/trellis_core_fast.lib
export HARD_BLOCK_AREA = $(BLOCK_VIEWS)/cell_area.txt
export SCAN_BLOCK_CHAINS = $(FLOW_BUILD)/trellis_core/results/ihp-sg13g2/trellis_core/base/scan_chains.txt

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
# The partition's files (trellis_*) are left out, and its timing view stands in for it as it does for the macros, so that
# the top keeps one instance of it with the ports of its abstract.
RTL_FILES ?= $(PROJECT_ROOT)/rtl/eq_pkg.sv $(filter-out %/eq_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter trellis_%,$(notdir $(file))),,$(file)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/edge_eq_flow.sdc
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(BLOCK_SLOW_LIBS)

# Floorplan
# The core holds both levels' synthesized cells with scan flops, and the 12 macros, at 53%, and is 1.4 times as wide
# as it is tall. The outline was fixed at RTL freeze, so the core and die of that derivation stand as settings.
export CELL_DENSITY = 0.53
export CORE_ASPECT = 0.7143
export OUTLINE_MARGIN = 10.0
export FIXED_CORE_AREA = 10.08 11.34 2054.40 1477.98
export FIXED_DIE_AREA = 0 0 2064.48 1489.32
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/edge_eq/floorplan.tcl
# The design version's bit 8 comes from the two tie cells of this instance, of which the revision's metal chooses one.
export METAL_OPTION_INSTANCE = u_design_version
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/edge_eq/post_floorplan.tcl

# Macro placement, pins and rows
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/edge_eq/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/edge_eq/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/edge_eq/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/edge_eq/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/edge_eq/partition_supply.tcl

# Placement
export PLACE_DENSITY = 0.62
# The top's spare clusters start beside these units, whose registers the bands and channels hold.
export SPARE_POINTS_TCL = $(FLOW_DIR)/edge_eq/spare_cover.tcl
export SPARE_UNITS = u_reg_port u_burst_rx u_est_rx u_soft_tx u_burst_seq
# A cluster takes the free window nearest its point, within 5 um, because the cover leaves little reach to spare.
export SPARE_SEARCH = 5
# The metal option's cells are fixed beside their reading gate before the tie sharing.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/edge_eq/post_detail_place.tcl
# Share tie cells within 60 um here
# Two spare clusters on the east edge stand about 30 um apart, and the sharing, which takes loads from west to east,
# left one spare flop's pin with no free tie cell within 50 um (the nearest stood at 50.1 um). 60 um is still well
# inside the tie rule's 100 um.
export TIE_REACH = 60

# Global routing
export FASTROUTE_TCL = $(FLOW_DIR)/edge_eq/fastroute.tcl

# Clock tree and repair
include $(FLOW_DIR)/edge_eq/back_end.mk
