# Trellis partition

export DESIGN_NAME = trellis_core
export DESIGN_NICKNAME = trellis_core
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
RTL_FILES ?= $(PROJECT_ROOT)/rtl/eq_pkg.sv $(filter-out %/eq_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/trellis_core_flow.sdc

# Floorplan
# The outline is square and sized from the synthesized cells at the stated density, with scan flops counted.
export CELL_DENSITY = 0.62
export CORE_ASPECT = 1.0
export OUTLINE_MARGIN = 4.0
export HARD_BLOCK =
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/trellis_core/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/trellis_core/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/trellis_core/reserve.tcl
export SPARE_POINTS_TCL = $(FLOW_DIR)/trellis_core/spare_grid.tcl
