# Implementation flow of both levels

FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD ?= $(CURDIR)/build/flow
export TMPDIR ?= /tmp
PYTHON ?= python3

# RTL of both levels, package first
RTL_FILES ?= rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES := $(abspath $(RTL_FILES))

# ORFS on one level
# Its steps run one after another, also when the levels run side by side.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
stamps = $(FLOW_BUILD)/$(1)/stamps

# Settings that synthesis reads
SYNTH_SETTINGS = VERILOG_FILES LIB_FILES DONT_USE_CELLS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_BLACKBOXES \
                 SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
                 MIN_BUF_CELL_AND_PORTS SYNTH_REPEATABLE_BUILD YOSYS_EXE

# Files that every later stage reads
COMMON_INPUTS = flow/common.mk flow/make_tracks.tcl flow/fastroute.tcl

.PHONY: FORCE
FORCE:

# Stage rule
# A stage runs when the hash of its inputs changes. Its hash file is rewritten only then, so make's dates follow content.
# $(1) level, $(2) stage, $(3) stage or file whose content it builds on, $(4) its own input files, $(5) ORFS steps
define stage
$(call stamps,$(1))/$(2).hash: $(3) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(3) $(4)

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).hash
	@echo "== $(1): $(2)"
	$(call orfs,$(1)) $(5)
	touch $$@
endef

# Synthesis
# The settings are hashed by value, so that a change in a later stage's settings leaves the netlist alone. Yosys first
# reads the RTL into one canonical file, and only a change in that file or in the settings maps it again, so that
# RTL of the other level does not.
# $(1) level, $(2) further input files
define synthesis
# Each make writes its own temporary file, because the branches of make signoff read the same stamps at once.
$(call stamps,$(1))/synth.settings: FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$; \
	$(call orfs,$(1)) $(addprefix print-,$(SYNTH_SETTINGS)) | sed -e 's/  */ /g' -e 's/ $$$$//' > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(call stamps,$(1))/read.hash: $(call stamps,$(1))/synth.settings $(2) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(call stamps,$(1))/synth.settings $(RTL_FILES) $(2)

$(call stamps,$(1))/read.done: $(call stamps,$(1))/read.hash
	@echo "== $(1): reading the RTL"
	$(call orfs,$(1)) do-yosys-canonicalize
	touch $$@

$(call stamps,$(1))/synth.hash: $(call stamps,$(1))/read.done FORCE
	@$(PYTHON) flow/stamp.py $$@ $(call stamps,$(1))/synth.settings $(call results,$(1))/1_1_yosys_canonicalize.rtlil $(2)

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.hash
	@echo "== $(1): synthesis"
	$(call orfs,$(1)) do-yosys
	touch $$@

$(call results,$(1))/1_2_yosys.v: $(call stamps,$(1))/synth.done
endef

# Floorplan
# ORFS reads the constraints from its copy in the results, so each floorplan copies the current file first.
define floorplan
$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/floorplan.hash
	@echo "== $(1): floorplan"
	cp constraints/$(1)_flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-2_1_floorplan
	$(call check_constraints,$(1),func,2_1_floorplan.odb)
	$(call check_constraints,$(1),shift,2_1_floorplan.odb)
	touch $$@
endef

# Constraint check of one mode on one database
check_constraints = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_$(2) \
                    CHECK_MODE=$(2) CHECK_DB=$(call results,$(1))/$(3)

# Trellis partition
TRELLIS_SDC = constraints/common.sdc constraints/trellis_core_flow.sdc constraints/trellis_core_func.sdc constraints/trellis_core_shift.sdc
CHECK_INPUTS = flow/check_constraints.tcl
TRELLIS_HOOKS = flow/trellis_core/config.mk flow/outline.tcl flow/scan.tcl flow/pins.tcl flow/trellis_core/floorplan.tcl
TRELLIS_GRID = flow/trellis_core/pdn.tcl flow/check_grid.tcl

$(eval $(call synthesis,trellis_core))
$(call stamps,trellis_core)/floorplan.hash: $(call stamps,trellis_core)/synth.done
$(call stamps,trellis_core)/floorplan.hash: $(call results,trellis_core)/1_2_yosys.v FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TRELLIS_SDC) $(COMMON_INPUTS) $(CHECK_INPUTS) $(TRELLIS_HOOKS)
$(eval $(call floorplan,trellis_core))
$(eval $(call stage,trellis_core,grid,$(call stamps,trellis_core)/floorplan.hash,$(TRELLIS_GRID),do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,trellis_core,place,$(call stamps,trellis_core)/grid.hash,flow/connect.tcl flow/stitch.tcl flow/trellis_core/reserve.tcl flow/spares.tcl flow/trellis_core/spare_grid.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,trellis_core,detail,$(call stamps,trellis_core)/place.hash,flow/connect.tcl flow/post_detail_place.tcl flow/repair_place.tcl flow/share_ties.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

$(call stamps,trellis_core)/grid.hash: $(call stamps,trellis_core)/floorplan.done
$(call stamps,trellis_core)/place.hash: $(call stamps,trellis_core)/grid.done
$(call stamps,trellis_core)/detail.hash: $(call stamps,trellis_core)/place.done

.PHONY: trellis_core-synth trellis_core-floorplan trellis_core-place trellis_core-detail
trellis_core-synth: $(call stamps,trellis_core)/synth.done
trellis_core-floorplan: $(call stamps,trellis_core)/grid.done
trellis_core-place: $(call stamps,trellis_core)/place.done
trellis_core-detail: $(call stamps,trellis_core)/detail.done

# Clock tree, routing, fill and GDS of one level
# $(1) level, $(2) stage before the tree, $(3) GDS files merged in, $(4) the level's own files for the tree, $(5) its own
# files for the global route
define back_end
$(call stage,$(1),cts,$(call stamps,$(1))/$(2).hash,flow/back_end.mk flow/clock_tree.tcl $(4),do-4_1_cts do-4_cts)
$(call stage,$(1),grt,$(call stamps,$(1))/cts.hash,$(5),do-5_1_grt)
$(call stage,$(1),route,$(call stamps,$(1))/grt.hash,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
$(call stage,$(1),final,$(call stamps,$(1))/route.hash,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
$(call stage,$(1),gds,$(call stamps,$(1))/final.hash,$(3),do-gds)

$(call stamps,$(1))/cts.hash: $(call stamps,$(1))/$(2).done
$(call stamps,$(1))/grt.hash: $(call stamps,$(1))/cts.done
$(call stamps,$(1))/route.hash: $(call stamps,$(1))/grt.done
$(call stamps,$(1))/final.hash: $(call stamps,$(1))/route.done
$(call stamps,$(1))/gds.hash: $(call stamps,$(1))/final.done

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-cts: $(call stamps,$(1))/cts.done
$(1)-grt: $(call stamps,$(1))/grt.done
$(1)-route: $(call stamps,$(1))/route.done
$(1)-final: $(call stamps,$(1))/final.done
$(1)-gds: $(call stamps,$(1))/gds.done
endef

$(eval $(call back_end,trellis_core,detail,,,flow/antenna_margin.tcl))

# Timing repair of a routed level
# It buffers and resizes on the flow's extraction, and the flow's detailed route, fill and final stages then run
# again on the result, in a variant of its own, so that the routed database stays as the flow left it. Its final
# database and GDS are the level's hand-off.
closure_dir = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/closure

# Nets that the extraction reads in parts, after each detailed route of a level that asks for it
# $(1) level, $(2) round
CLOSURE_JOIN_INPUTS = flow/join_split_nets.py flow/split_nets.py flow/extract_routed.tcl
closure_join = $(call orfs,$(1)) FLOW_VARIANT=closure run RUN_SCRIPT=$(CURDIR)/flow/join_split_nets.py \
               RUN_LOG_NAME_STEM=5_2_join_$(2) JOIN_DB=$(call closure_dir,$(1))/5_2_route.odb
closure_log = $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/closure/5_2_join_$(2).log

# $(1) level, $(2) setup margin of the repair in ns, $(3) rounds, each on the last one's routed database, $(4) settings,
# $(5) yes where split nets are joined after the detailed route
define closure
# The margin, rounds and settings are hashed by value, so that a change in them repeats the repair.
$(call stamps,$(1))/closure.settings: FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$; echo '$(2) $(3) $(4)' > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(call stamps,$(1))/closure.hash: $(call stamps,$(1))/final.done $(call stamps,$(1))/closure.settings FORCE
	@$(PYTHON) flow/stamp.py $$@ $(call stamps,$(1))/final.hash $(call stamps,$(1))/closure.settings flow/timing_eco.tcl \
	  flow/connect.tcl $(if $(5),$(CLOSURE_JOIN_INPUTS))

$(call stamps,$(1))/closure.done: $(call stamps,$(1))/closure.hash
	mkdir -p $(call closure_dir,$(1))
	cp $(call results,$(1))/6_final.odb $(call closure_dir,$(1))/6_0_routed.odb
	cp $(call results,$(1))/6_final.spef $(call closure_dir,$(1))/6_0_routed.spef
	cp $(call results,$(1))/6_1_fill.sdc $(call results,$(1))/5_1_grt.sdc $(call closure_dir,$(1))/
	for round in $(shell seq 1 $(3)); do \
	  echo "== $(1): timing repair of the routed database, round $$$$round" && \
	  if [ $$$$round -gt 1 ]; then \
	    cp $(call closure_dir,$(1))/6_final.odb $(call closure_dir,$(1))/6_0_routed.odb && \
	    cp $(call closure_dir,$(1))/6_final.spef $(call closure_dir,$(1))/6_0_routed.spef; \
	  fi && \
	  $(call orfs,$(1)) FLOW_VARIANT=closure run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl \
	    RUN_LOG_NAME_STEM=5_0_eco_$$$$round ECO_SETUP_MARGIN=$(2) $(4) && \
	  $(call orfs,$(1)) FLOW_VARIANT=closure do-5_2_route && \
	  $(if $(5),$(call closure_join,$(1),$$$$round) && grep -q "^join: PASS" $(call closure_log,$(1),$$$$round) &&) \
	  $(call orfs,$(1)) FLOW_VARIANT=closure do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call orfs,$(1)) FLOW_VARIANT=closure do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report || exit 1; \
	done
	$(call orfs,$(1)) FLOW_VARIANT=closure do-gds
	touch $$@

$(call closure_dir,$(1))/6_final.odb $(call closure_dir,$(1))/6_final.gds $(call closure_dir,$(1))/6_final.v: \
  $(call stamps,$(1))/closure.done

.PHONY: $(1)-closure
$(1)-closure: $(call stamps,$(1))/closure.done
endef

CLOSURE = $(call closure_dir,trellis_core)
$(eval $(call closure,trellis_core,0.05,2))

# Partition views for the top
# The abstract and the timing views come from the partition's final database, whose clock tree gives the insertion
# delay that the top's tree allows for. Each corner is written in a session of its own, because with several corners
# loaded the fast view gets the slow clock-to-output. A routed database is timed on the parasitics that sign-off
# extracts and scales for each corner, so that the views' latency is the one that sign-off sees.
VIEW_SOURCE ?= 6_final
VIEW_STAGE ?= closure
VIEW_RESULTS = $(if $(filter closure,$(VIEW_STAGE)),$(CLOSURE),$(call results,trellis_core))
VIEW_DIR = $(FLOW_BUILD)/trellis_core/views
VIEW_EXTRACT = $(FLOW_BUILD)/trellis_core/extract
VIEW_SETTINGS = flow/trellis_core/views.mk
include $(VIEW_SETTINGS)
TRELLIS_VIEWS = $(VIEW_DIR)/trellis_core.lef $(VIEW_DIR)/trellis_core_slow.lib $(VIEW_DIR)/trellis_core_typ.lib \
                $(VIEW_DIR)/trellis_core_fast.lib $(VIEW_DIR)/trellis_core_slow.latency \
                $(VIEW_DIR)/trellis_core_fast.latency $(VIEW_DIR)/cell_area.txt
view = $(call orfs,trellis_core) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
       VIEW_DB=$(VIEW_RESULTS)/$(VIEW_SOURCE).odb VIEW_DIR=$(VIEW_DIR) \
       VIEW_SPEF=$$(ls $(VIEW_EXTRACT)/parasitics/$(1)_*.spef 2>/dev/null | head -1)

$(VIEW_RESULTS)/$(VIEW_SOURCE).odb: $(call stamps,trellis_core)/$(VIEW_STAGE).done
$(call stamps,trellis_core)/views.hash: $(VIEW_RESULTS)/$(VIEW_SOURCE).odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/views.tcl flow/abstract.tcl $(VIEW_SETTINGS) $(TRELLIS_SDC)

# Extract the routed partition as sign-off does, with sign-off's own run of that one check
$(call stamps,trellis_core)/views.done: $(call stamps,trellis_core)/views.hash
	@echo "== trellis_core: views"
	$(if $(filter closure,$(VIEW_STAGE)),$(SIGNOFF) run signoff/trellis_core.toml --only parasitics -j 4 --out $(VIEW_EXTRACT))
	$(call view,slow)
	$(call view,typ)
	$(call view,fast)
	touch $@

.PHONY: trellis_core-views
trellis_core-views: $(call stamps,trellis_core)/views.done

# Equalizer top
# The top's chains 0 to 7 pass through the partition's, whose lengths its placement writes.
SCAN_BLOCK_CHAINS = $(call results,trellis_core)/scan_chains.txt
EDGE_SDC = constraints/common.sdc constraints/edge_eq_crossings.sdc constraints/edge_eq_flow.sdc constraints/edge_eq_func.sdc constraints/edge_eq_shift.sdc
EDGE_HOOKS = flow/edge_eq/config.mk flow/edge_eq/fastroute.tcl flow/outline.tcl flow/edge_eq/floorplan.tcl flow/edge_eq/post_floorplan.tcl flow/scan.tcl
EDGE_MACROS = flow/edge_eq/macros.tcl flow/edge_eq/pins.tcl flow/pins.tcl
EDGE_GRID = flow/edge_eq/rows.tcl flow/edge_eq/pdn.tcl flow/edge_eq/partition_supply.tcl flow/check_grid.tcl

$(TRELLIS_VIEWS): $(call stamps,trellis_core)/views.done
$(eval $(call synthesis,edge_eq,$(TRELLIS_VIEWS)))
$(call stamps,edge_eq)/floorplan.hash: $(call stamps,edge_eq)/synth.done
$(call stamps,edge_eq)/floorplan.hash: $(call results,edge_eq)/1_2_yosys.v FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TRELLIS_VIEWS) $(EDGE_SDC) $(COMMON_INPUTS) $(CHECK_INPUTS) $(EDGE_HOOKS)
$(eval $(call floorplan,edge_eq))
$(eval $(call stage,edge_eq,macros,$(call stamps,edge_eq)/floorplan.hash,$(EDGE_MACROS),do-2_2_floorplan_macro))
$(eval $(call stage,edge_eq,grid,$(call stamps,edge_eq)/macros.hash,$(EDGE_GRID),do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,edge_eq,place,$(call stamps,edge_eq)/grid.hash,flow/connect.tcl flow/global_place.tcl flow/stitch.tcl flow/spares.tcl flow/edge_eq/spare_cover.tcl flow/edge_eq/spare_cover.py $(SCAN_BLOCK_CHAINS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,edge_eq,detail,$(call stamps,edge_eq)/place.hash,flow/connect.tcl flow/post_detail_place.tcl flow/edge_eq/post_detail_place.tcl flow/repair_place.tcl flow/share_ties.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

$(call stamps,edge_eq)/macros.hash: $(call stamps,edge_eq)/floorplan.done
$(call stamps,edge_eq)/grid.hash: $(call stamps,edge_eq)/macros.done
$(call stamps,edge_eq)/place.hash: $(call stamps,edge_eq)/grid.done $(SCAN_BLOCK_CHAINS)
$(SCAN_BLOCK_CHAINS): $(call stamps,trellis_core)/place.done
$(call stamps,edge_eq)/detail.hash: $(call stamps,edge_eq)/place.done
$(eval $(call back_end,edge_eq,detail,$(CLOSURE)/6_final.gds,flow/edge_eq/back_end.mk flow/edge_eq/clock_trunk.tcl flow/edge_eq/clock_balance.tcl,flow/edge_eq/boundary_antennas.tcl flow/antenna_margin.tcl))
TOP_CLOSURE = $(call closure_dir,edge_eq)
# The top's incremental route may end with some overflow, which its detailed route clears.
$(eval $(call closure,edge_eq,0.25,2,ECO_ALLOW_CONGESTION=1,yes))

.PHONY: edge_eq-synth edge_eq-floorplan edge_eq-macros edge_eq-grid edge_eq-place edge_eq-detail
edge_eq-synth: $(call stamps,edge_eq)/synth.done
edge_eq-floorplan: $(call stamps,edge_eq)/floorplan.done
edge_eq-macros: $(call stamps,edge_eq)/macros.done
edge_eq-grid: $(call stamps,edge_eq)/grid.done
edge_eq-place: $(call stamps,edge_eq)/place.done
edge_eq-detail: $(call stamps,edge_eq)/detail.done

# Floorplan and scan check of one level on one database
# $(1) level, $(2) database in the level's results, or a path, $(3) chains file, if not the level's own
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py \
                  RUN_LOG_NAME_STEM=check_floorplan_$(basename $(notdir $(2))) \
                  CHECK_DB=$(if $(filter /%,$(2)),$(2),$(call results,$(1))/$(2)) \
                  SCAN_CHAINS=$(or $(3),$(call results,$(1))/scan_chains.txt)

.PHONY: trellis_core-check edge_eq-check
trellis_core-check: $(call stamps,trellis_core)/place.done
	$(call check_floorplan,trellis_core,3_3_place_gp.odb)

edge_eq-check: $(call stamps,edge_eq)/grid.done
	$(call check_floorplan,edge_eq,2_floorplan.odb)

# Continuous integration
# The partition through global placement and the top through its macros and grid, each held to its floorplan.
# The constraint check of each floorplan stops on an unconstrained endpoint or a constraint that matches nothing,
# the grid stage on an unconnected supply, and the floorplan check on an illegal macro. The two levels run side by
# side, at NUM_CORES threads each.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory -j2 trellis_core-check edge_eq-check

# Placed timing of one level
report_timing = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
                REPORT_DB=$(call results,$(1))/3_place.odb CORNERS=slow

.PHONY: trellis_core-timing edge_eq-timing
trellis_core-timing: $(call stamps,trellis_core)/detail.done
	$(call report_timing,trellis_core)

edge_eq-timing: $(call stamps,edge_eq)/detail.done
	$(call report_timing,edge_eq)

# Layout pictures of both final databases, committed under runs/pictures
picture = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/picture.py RUN_LOG_NAME_STEM=picture \
          PICTURE_DB=$(call closure_dir,$(1))/6_final.odb PICTURE_PNG=$(CURDIR)/runs/pictures/$(1)_routed.png

.PHONY: pictures
pictures: $(call stamps,edge_eq)/closure.done
	$(call picture,trellis_core)
	$(call picture,edge_eq)
