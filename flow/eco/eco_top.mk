# Rounding revision of the top level

# Build folder of the revision
# Sign-off finds the revision's databases and GDS through the same variable, so it is exported.
export ECO_TOP_BUILD ?= $(ECO_BUILD)/top
ECO_TOP_DIR = $(abspath $(ECO_TOP_BUILD))
ECO_TOP_FLOW = $(ECO_TOP_DIR)/flow
ECO_TOP_RESULTS = $(ECO_TOP_FLOW)/edge_eq/results/ihp-sg13g2/edge_eq/eco
ECO_TOP_LOGS = $(ECO_TOP_DIR)/logs
ECO_TOP_SIGNOFF = $(ECO_TOP_DIR)/signoff
ECO_TOP_STAMPS = $(ECO_TOP_DIR)/stamps
ECO_TOP_CORES ?= $(ECO_CORES)

# ECO partition: GDS, final netlist, views and sign-off run
ECO_PARTITION = $(ECO_RESULTS)
ECO_VIEWS ?= $(ECO_FLOW)/trellis_core/views
ECO_PARTITION_SIGNOFF = $(ECO_DIR)/signoff

.PHONY: eco-top-synth eco-top-layout eco-top-gds eco-top-signoff

# ORFS on the top, in the revision's own build folder and variant
# The partition stands in synthesis and in the final report as the ECO partition's views, whose ports and abstract
# are the base partition's, and in the GDS as the ECO partition.
eco_top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/edge_eq/config.mk \
               FLOW_BUILD=$(ECO_TOP_FLOW) FLOW_VARIANT=eco BLOCK_VIEWS=$(ECO_VIEWS) \
               BLOCK_GDS=$(ECO_PARTITION)/6_final.gds HARD_BLOCK_AREA=$(VIEW_DIR)/cell_area.txt \
               SCAN_BLOCK_CHAINS=$(SCAN_BLOCK_CHAINS)
eco_top_log = $(ECO_TOP_FLOW)/edge_eq/logs/ihp-sg13g2/edge_eq/eco/$(1).log

# Synthesis of the revision's RTL with the top's own settings, for equivalence
ECO_TOP_RTL_FILES = $(ECO_RTL)/eq_pkg.sv $(filter-out $(ECO_RTL)/eq_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))

$(ECO_TOP_RESULTS)/1_2_yosys.v: $(ECO_RTL)/.patched $(call stamps,edge_eq)/synth.settings $(TRELLIS_VIEWS)
	@echo "== edge_eq eco: synthesis of the rounding revision's RTL"
	$(eco_top_orfs) RTL_FILES="$(ECO_TOP_RTL_FILES)" do-yosys-canonicalize do-yosys

eco-top-synth: $(ECO_TOP_RESULTS)/1_2_yosys.v

# Start: the truncating revision's final database
# It follows the content of the top's final files, whose dates move whenever the top's stamps are renewed.
$(ECO_TOP_STAMPS)/base.hash: $(TOP_CLOSURE)/6_final.odb FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(TOP_CLOSURE)/6_final.odb $(TOP_CLOSURE)/6_final.sdc $(TOP_CLOSURE)/6_final.v

$(ECO_TOP_RESULTS)/6_0_base.odb: $(ECO_TOP_STAMPS)/base.hash
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_CLOSURE)/6_final.sdc $(ECO_TOP_RESULTS)/6_0_base.sdc
	cp $(TOP_CLOSURE)/6_final.v $(ECO_TOP_RESULTS)/6_0_base.v
	cp $(call results,edge_eq)/scan_chains.txt $(ECO_TOP_RESULTS)/scan_chains.txt
	cp $(TOP_CLOSURE)/6_final.odb $@

# Metal option: the design version's reading pins move from the tie-low cell to the tie-high cell
# Only Metal1, Via1 and Metal2 may change, so every layer from Via2 up is held. The new connection is drawn on the
# old one's via and up the Metal2 column that the truncating top keeps free, and the router's own checker then judges
# the area around both nets, where every violation fails the step.
ECO_TOP_HELD_LAYERS = Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

$(ECO_TOP_STAMPS)/option.hash: $(ECO_TOP_RESULTS)/6_0_base.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/metal/option_change.py flow/metal/check_change.tcl

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_STAMPS)/option.hash
	@echo "== edge_eq eco: metal option"
	rm -f $@ $(ECO_TOP_RESULTS)/6_0_patched.odb $(ECO_TOP_RESULTS)/6_0_released.txt
	$(eco_top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/metal/option_change.py RUN_LOG_NAME_STEM=6_0_option \
	  METAL_OPTION=high METAL_BASE_DB=$(ECO_TOP_RESULTS)/6_0_base.odb METAL_OUT=$(ECO_TOP_RESULTS)/6_0_patched \
	  METAL_HELD_LAYERS="$(ECO_TOP_HELD_LAYERS)"
	grep -q "^option: PASS" $(call eco_top_log,6_0_option)
	@mkdir -p $(ECO_TOP_DIR)/route
	$(eco_top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/metal/check_change.tcl RUN_LOG_NAME_STEM=6_0_check \
	  METAL_CHECK_DB=$(ECO_TOP_RESULTS)/6_0_patched.odb METAL_NETS=$(ECO_TOP_RESULTS)/6_0_patched_nets.txt \
	  METAL_RELEASED=$(ECO_TOP_RESULTS)/6_0_released.txt METAL_CHECK_REPORT=$(ECO_TOP_DIR)/route/check.rpt
	grep -q "^check: PASS" $(call eco_top_log,6_0_check)
	cp $(ECO_TOP_RESULTS)/6_0_base.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_TOP_RESULTS)/6_0_base.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	cp $(ECO_TOP_RESULTS)/6_0_patched.odb $@

# Final report and GDS, with the ECO partition's views and GDS
$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb
	@echo "== edge_eq eco: final report"
	$(eco_top_orfs) do-6_report

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_PARTITION)/6_final.gds $(ECO_VIEWS)/trellis_core.lef
	@echo "== edge_eq eco: GDS"
	$(eco_top_orfs) do-gds

eco-top-layout eco-top-gds: $(ECO_TOP_RESULTS)/6_final.gds

# Sign-off of the revision, with --record or --release in ECO_TOP_SIGNOFF_FLAGS
# The partition's ECO sign-off must have passed first, since the check of levels reads its report.
ECO_TOP_SIGNOFF_FLAGS ?=

eco-top-signoff: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO_TOP_LOGS)
	$(SIGNOFF) run signoff/edge_eq_eco.toml -j $(ECO_TOP_CORES) --out $(ECO_TOP_SIGNOFF) $(ECO_TOP_SIGNOFF_FLAGS) \
	  > $(ECO_TOP_LOGS)/edge_eq_eco.log 2>&1 || (tail -60 $(ECO_TOP_LOGS)/edge_eq_eco.log; exit 1)
	tail -3 $(ECO_TOP_LOGS)/edge_eq_eco.log

# Four-state simulation against the model's rounding revision
# SOFT_SHIFT is set to 10, because at 0 rounding and truncation give the same words in the case that the check sends.
ECO_XCHECK = --revision eco13 --soft-shift 10

.PHONY: eco-xcheck
eco-xcheck: $(ECO_RTL)/.patched
	$(PYTHON) tests/xcheck/run.py --work $(ECO_TOP_DIR)/xcheck --rtl $(ECO_RTL) $(ECO_XCHECK)
