# Settings shared by both levels

export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
export WORK_HOME = $(FLOW_BUILD)/$(DESIGN_NICKNAME)

# Pin the thread count, because several runs share the machine
export NUM_CORES ?= 4

export YOSYS_EXE ?= $(shell command -v yosys)
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)

# Libraries
# Timing is closed at the slow corner and hold is repaired at the fast one, with every macro view loaded in both.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?=
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(BLOCK_FAST_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(BLOCK_GDS)

# Synthesis
# Map against the slow corner, where the clock is closed. The area script of ABC maps for delay and meets the
# period that the speed script misses by over a nanosecond on this kit.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                   $(BLOCK_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# ABC leaves about one buffer for every logic cell. They are removed, and the resizer buffers the placed netlist.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# Placement
# Global placement is timing-driven, because the partition's loop is mostly wire between the tables and the compare
# logic. The buffers that placement and repair add join the supply nets only through global_connect. The chains are stitched
# by location once the flops are placed.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PLACE_REPAIR_PASSES = 10

# Spare cells
# Clusters of spare gates, flops and diodes for a later metal-only change, created after the chains are stitched.
# Every row point lies within SPARE_REACH um (x + y) of a cluster's centre, less SPARE_MARGIN um for the spacing of
# the row points that the stage measures. A cluster moves up to SPARE_SEARCH um from its point onto free sites.
export SPARE_CELLS = nand2=sg13g2_nand2_2 nor2=sg13g2_nor2_2 inv1=sg13g2_inv_2 inv2=sg13g2_inv_2 \
                     aoi=sg13g2_a21oi_2 oai=sg13g2_o21ai_1 xor=sg13g2_xor2_1 mux=sg13g2_mux2_2 buf=sg13g2_buf_2 \
                     flop=sg13g2_sdfrbpq_1 diode1=sg13g2_antennanp diode2=sg13g2_antennanp
export SPARE_REACH = 150
export SPARE_MARGIN = 10
export SPARE_SEARCH = 15

# Repair and shared tie cells after detailed placement
# The floorplan's per-pin tie cells stay through placement, so that global placement sees them as before. After the
# setup repair, up to TIE_FANOUT loads of one polarity share one of their tie cells, each within TIE_REACH um (x + y)
# of it, and an SRAM's pins are tied for each macro and pin edge. The reach is half of the tie rule's bound, so that
# the shared nets add little wire.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export TIE_FANOUT = 8
export TIE_REACH = 50
# The placement steps erase the platform's tie settings, so the stages get the cells under names of their own.
export TIE_HIGH_CELL = $(firstword $(TIEHI_CELL_AND_PORT))
export TIE_LOW_CELL = $(firstword $(TIELO_CELL_AND_PORT))

# Power grid
# TopMetal1 stripes every 75.6 um, twenty rows, in both levels, so that the top's stripes run on through the partition.
export SUPPLY_PITCH = 75.6
export SUPPLY_WIDTH = 2.2
export SUPPLY_OFFSET = 18.9
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# Clock tree, routing and fill
# Their settings stand apart, so that a change to them leaves the placed database alone.
include $(FLOW_DIR)/back_end.mk
