# Release 1.3: metal-only revisions of the top on the 1.2 base layers

ifeq ($(ECO_RESULTS),)
$(error flow/metal/metal.mk reads the ECO's folders, so it must be included after flow/eco/eco.mk)
endif

# Build folder of both 1.3 revisions
# Sign-off finds each revision's RTL and layout through the same variable, so it is exported.
export REV13_BUILD ?= build/rev13
REV13_DIR = $(abspath $(REV13_BUILD))
REV13_REVISIONS = base eco

# Patches on the frozen RTL, in the order applied
# The truncating revision reads design version 0x02 and the rounding revision 0x03, which also takes the soft-value
# rounding patch of the partition.
rev13_patches.base = eco/soft_stall.patch eco/design_version_02.patch
rev13_patches.eco = eco/soft_stall.patch eco/design_version_03.patch eco/soft_rounding.patch

# Bench revision of each
rev13_bench.base = base13
rev13_bench.eco = eco13

# Folders of one revision
rev13_rtl = $(REV13_DIR)/$(1)/rtl
rev13_flow = $(REV13_DIR)/$(1)/flow
rev13_results = $(REV13_DIR)/$(1)/flow/edge_eq/results/ihp-sg13g2/edge_eq/rev13
rev13_stamps = $(REV13_DIR)/$(1)/stamps

# $(1) revision
define rev13_rtl_rules
$(call rev13_stamps,$(1))/patch.hash: $(ECO_DIR)/source.txt FORCE
	@mkdir -p $$(dir $$@)
	@$(PYTHON) flow/stamp.py $$@ $$< $(sort $(wildcard $(ECO_SOURCE)/*.sv)) $(rev13_patches.$(1))

$(call rev13_rtl,$(1))/.patched: $(call rev13_stamps,$(1))/patch.hash
	@echo "== edge_eq 1.3 $(1): patching a copy of the RTL"
	rm -rf $(call rev13_rtl,$(1))
	mkdir -p $(call rev13_rtl,$(1))
	cp $(ECO_SOURCE)/*.sv $(call rev13_rtl,$(1))/
	for patch in $(rev13_patches.$(1)); do \
	  patch --no-backup-if-mismatch -d $(REV13_DIR)/$(1) -p1 < $$$$patch || exit 1; \
	done
	touch $$@

.PHONY: rev13-rtl-$(1)
rev13-rtl-$(1): $(call rev13_rtl,$(1))/.patched
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_rtl_rules,$(revision))))

.PHONY: rev13-rtl
rev13-rtl: $(addprefix rev13-rtl-,$(REV13_REVISIONS))

# ORFS on the top, in a revision's own build folder and variant
# The partition stands in synthesis as its abstract, whose ports both revisions share, and in the final report and
# GDS as the partition that the revision merges.
rev13_views.base = $(VIEW_DIR)
rev13_views.eco = $(ECO_VIEWS)
rev13_partition_gds.base = $(CLOSURE)/6_final.gds
rev13_partition_gds.eco = $(ECO_RESULTS)/6_final.gds
rev13_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/edge_eq/config.mk \
             FLOW_BUILD=$(call rev13_flow,$(1)) FLOW_VARIANT=rev13 BLOCK_VIEWS=$(rev13_views.$(1)) \
             BLOCK_GDS=$(rev13_partition_gds.$(1)) HARD_BLOCK_AREA=$(VIEW_DIR)/cell_area.txt \
             SCAN_BLOCK_CHAINS=$(SCAN_BLOCK_CHAINS)

# Synthesis of the patched RTL with the top's own settings, for equivalence
rev13_rtl_files = $(call rev13_rtl,$(1))/eq_pkg.sv $(filter-out %/eq_pkg.sv,$(sort $(wildcard $(call rev13_rtl,$(1))/*.sv)))

# $(1) revision
define rev13_synth_rules
$(call rev13_results,$(1))/1_2_yosys.v: $(call rev13_rtl,$(1))/.patched $(call stamps,edge_eq)/synth.settings $(TRELLIS_VIEWS)
	@echo "== edge_eq 1.3 $(1): synthesis of the patched RTL"
	$(call rev13_orfs,$(1)) RTL_FILES="$$(call rev13_rtl_files,$(1))" do-yosys-canonicalize do-yosys

.PHONY: rev13-synth-$(1)
rev13-synth-$(1): $(call rev13_results,$(1))/1_2_yosys.v
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_synth_rules,$(revision))))

# Start of each revision: the 1.2 top's final database
# It follows the content of the top's final files, whose dates move whenever the top's stamps are renewed.
REV13_SPARE_USE ?= eco/spare_use.csv
REV13_ROUTE_ITERATIONS ?= 8
# The truncating revision's route converges in 12 rounds from a clean build and the rounding one's in 7; with 10 a run
# from a clean checkout stopped short and had to be resumed.
REV13_ROUTE_ROUNDS ?= 16

# $(1) revision
define rev13_layout_rules
$(call rev13_stamps,$(1))/base.hash: $(TOP_CLOSURE)/6_final.odb FORCE
	@mkdir -p $$(dir $$@)
	@$(PYTHON) flow/stamp.py $$@ $(TOP_CLOSURE)/6_final.odb $(TOP_CLOSURE)/6_final.sdc $(TOP_CLOSURE)/6_final.v

$(call rev13_results,$(1))/6_0_base.odb: $(call rev13_stamps,$(1))/base.hash
	mkdir -p $(call rev13_results,$(1))
	cp $(TOP_CLOSURE)/6_final.sdc $(call rev13_results,$(1))/6_0_base.sdc
	cp $(TOP_CLOSURE)/6_final.v $(call rev13_results,$(1))/6_0_base.v
	cp $(TOP_CLOSURE)/6_final.odb $$@

# Map the change onto the spares, and stop where its list of used spares differs from the committed one
$(call rev13_stamps,$(1))/map.hash: $(call rev13_results,$(1))/6_0_base.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/metal/map_change.py $(call results,edge_eq)/spares.csv \
	  $(call results,edge_eq)/scan_chains.txt

$(call rev13_stamps,$(1))/map.done: $(call rev13_stamps,$(1))/map.hash
	@echo "== edge_eq 1.3 $(1): mapping the change onto spare cells"
	$(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/metal/map_change.py RUN_LOG_NAME_STEM=6_0_map \
	  METAL_REVISION=$(rev13_bench.$(1)) METAL_BASE_DB=$(call rev13_results,$(1))/6_0_base.odb \
	  METAL_SPARES=$(call results,edge_eq)/spares.csv METAL_CHAINS=$(call results,edge_eq)/scan_chains.txt \
	  METAL_OUT=$(call rev13_results,$(1))/6_0_patched
	grep -q "^map: PASS" $(call rev13_flow,$(1))/edge_eq/logs/ihp-sg13g2/edge_eq/rev13/6_0_map.log
	cp $(call rev13_results,$(1))/6_0_patched_chains.txt $(call rev13_results,$(1))/scan_chains.txt
	{ head -1 $(REV13_SPARE_USE); grep "^$(rev13_bench.$(1))," $(REV13_SPARE_USE); } > $(call rev13_results,$(1))/spare_use.committed
	@diff $(call rev13_results,$(1))/spare_use.committed $(call rev13_results,$(1))/6_0_patched_change.csv || \
	  { echo "edge_eq 1.3 $(1): $(REV13_SPARE_USE) differs from the build's 6_0_patched_change.csv"; exit 1; }
	touch $$@

# Route the changed nets with every other net held, into the patched database
# Each round routes the changed nets and the neighbours released so far, and its check may release more. The list
# of released nets is all that a round carries to the next, so a run that stops for want of rounds resumes from it
# while the step's inputs are unchanged.
$(call rev13_stamps,$(1))/route.hash: $(call rev13_stamps,$(1))/map.done FORCE
	@$(PYTHON) flow/stamp.py $$@ $(call rev13_results,$(1))/6_0_patched.odb $(call rev13_results,$(1))/6_0_patched_nets.txt \
	  flow/metal/route_change.py flow/metal/check_change.tcl

$(call rev13_results,$(1))/6_1_fill.odb: $(call rev13_stamps,$(1))/route.hash
	@echo "== edge_eq 1.3 $(1): routing the changed nets"
	rm -f $$@.new
	cmp -s $$< $(call rev13_results,$(1))/6_0_released.hash || \
	  { rm -f $(call rev13_results,$(1))/6_0_released.txt; cp $$< $(call rev13_results,$(1))/6_0_released.hash; }
	for round in $$$$(seq 1 $(REV13_ROUTE_ROUNDS)); do \
	  $(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/metal/route_change.py RUN_LOG_NAME_STEM=6_0_route_$$$$round \
	    METAL_NETS=$(call rev13_results,$(1))/6_0_patched_nets.txt METAL_REPORTS=$(REV13_DIR)/$(1)/route \
	    METAL_RELEASED=$(call rev13_results,$(1))/6_0_released.txt \
	    METAL_PATCHED_DEF=$(call rev13_results,$(1))/6_0_patched.def \
	    METAL_PATCHED_ODB=$(call rev13_results,$(1))/6_0_patched.odb METAL_OUT_ODB=$$@.new \
	    METAL_ROUTE_ITERATIONS=$(REV13_ROUTE_ITERATIONS); \
	  if grep -q "^route: RELEASE" $(call rev13_flow,$(1))/edge_eq/logs/ihp-sg13g2/edge_eq/rev13/6_0_route_$$$$round.log; then \
	    continue; \
	  fi; \
	  test -s $$@.new || exit 1; \
	  $(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/metal/check_change.tcl RUN_LOG_NAME_STEM=6_0_check_$$$$round \
	    METAL_CHECK_DB=$$@.new METAL_NETS=$(call rev13_results,$(1))/6_0_patched_nets.txt \
	    METAL_RELEASED=$(call rev13_results,$(1))/6_0_released.txt \
	    METAL_CHECK_REPORT=$(REV13_DIR)/$(1)/route/check_$$$$round.rpt; \
	  grep -q "^check: RELEASE" $(call rev13_flow,$(1))/edge_eq/logs/ihp-sg13g2/edge_eq/rev13/6_0_check_$$$$round.log || break; \
	  rm -f $$@.new; \
	done
	test -s $$@.new
	grep -q "^check: PASS" $$$$(ls -t $(call rev13_flow,$(1))/edge_eq/logs/ihp-sg13g2/edge_eq/rev13/6_0_check_*.log | head -1)
	cp $(call rev13_results,$(1))/6_0_base.sdc $(call rev13_results,$(1))/6_1_fill.sdc
	cp $(call rev13_results,$(1))/6_0_base.sdc $(call rev13_results,$(1))/6_final.sdc
	mv $$@.new $$@

# Final report, with the flow's extraction, and the GDS with the revision's partition merged
$(call rev13_results,$(1))/6_final.odb: $(call rev13_results,$(1))/6_1_fill.odb
	@echo "== edge_eq 1.3 $(1): final report"
	$(call rev13_orfs,$(1)) do-6_report

$(call rev13_results,$(1))/6_final.gds: $(call rev13_results,$(1))/6_final.odb $(rev13_partition_gds.$(1))
	@echo "== edge_eq 1.3 $(1): GDS"
	$(call rev13_orfs,$(1)) do-gds

.PHONY: rev13-layout-$(1)
rev13-layout-$(1): $(call rev13_results,$(1))/6_final.gds
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_layout_rules,$(revision))))

# Sign-off of each revision, with --record or --release in SIGNOFF_FLAGS as make signoff sets it
# The partition's sign-off must have passed first, since the check of levels reads its report: the 1.2 partition's
# for the truncating revision and the 1.2 ECO partition's for the rounding revision.
rev13_config.base = signoff/edge_eq_13.toml
rev13_config.eco = signoff/edge_eq_eco_13.toml
rev13_signoff = $(REV13_DIR)/$(1)/signoff
rev13_partition_signoff.base = build/signoff/trellis_core
rev13_partition_signoff.eco = $(ECO_DIR)/signoff
REV13_CORES ?= 4

# $(1) revision
define rev13_signoff_rules
.PHONY: signoff-rev13-$(1) rev13-flat-timing-$(1) rev13-xcheck-netlist-$(1) rev13-change-timing-$(1)
signoff-rev13-$(1): $(call rev13_results,$(1))/6_final.gds $(call rev13_results,$(1))/1_2_yosys.v
	@mkdir -p $(REV13_DIR)/$(1)/logs
	$(SIGNOFF) run $(rev13_config.$(1)) -j $(REV13_CORES) --out $(call rev13_signoff,$(1)) $(SIGNOFF_FLAGS) \
	  > $(REV13_DIR)/$(1)/logs/signoff.log 2>&1 || (tail -60 $(REV13_DIR)/$(1)/logs/signoff.log; exit 1)
	tail -3 $(REV13_DIR)/$(1)/logs/signoff.log

# Flat timing of the revision's top with its partition, in every mode and corner
rev13-flat-timing-$(1):
	@mkdir -p $(REV13_DIR)/$(1)/logs
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(REV13_DIR)/$(1)/logs/flat_$$$${mode}_$$$${corner}.log; \
	  FLAT_MODE=$$$$mode FLAT_CORNER=$$$$corner FLAT_TOP_OUT=$(call rev13_signoff,$(1)) \
	    FLAT_PARTITION_OUT=$(rev13_partition_signoff.$(1)) FLAT_VIEWS=$(rev13_views.$(1)) \
	    PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > $$$$log 2>&1; \
	  grep -E "^flat: (PASS|FAIL)|^flat: .* setup|^flat: partition clock pin" $$$$log || echo "flat: FAIL $$$$mode $$$$corner, no verdict in $$$$log"; \
	  grep -q "^flat: PASS" $$$$log || failed="$$$$failed $$$$mode/$$$$corner"; \
	done; done; \
	if [ -n "$$$$failed" ]; then echo "1.3 $(1) flat timing failed:$$$$failed"; exit 1; fi

# Four-state simulation of the final netlists against the model of the revision
rev13-xcheck-netlist-$(1):
	$(PYTHON) tests/xcheck/run.py --work $(REV13_DIR)/$(1)/checks/xcheck_netlist $$(rev13_xcheck.$(1)) \
	  --netlist $(call rev13_results,$(1))/6_final.v --netlist $$(rev13_partition_netlist.$(1))
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_signoff_rules,$(revision))))

# Timing of the change on the flow's own extraction, beside sign-off's, and the reach of soft_ready
# $(1) revision
define rev13_timing_rules
rev13-change-timing-$(1): $(call rev13_results,$(1))/6_final.odb
	$(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/metal/change_timing.tcl RUN_LOG_NAME_STEM=change_timing \
	  > $(REV13_DIR)/$(1)/change_timing.log 2>&1 || { tail -30 $(REV13_DIR)/$(1)/change_timing.log; exit 1; }
	grep "^change:" $(REV13_DIR)/$(1)/change_timing.log
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_timing_rules,$(revision))))

# The 1.2 layouts that 1.3 starts from, against the release's digests, with the rounding revision's merged top GDS
.PHONY: release12-layout
release12-layout: edge_eq-closure $(ECO_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_final.gds
	$(PYTHON) tests/release/same_layout.py --digests runs/release12_layout.txt \
	  edge_eq.odb=$(TOP_CLOSURE)/6_final.odb edge_eq.v=$(TOP_CLOSURE)/6_final.v edge_eq.def=$(TOP_CLOSURE)/6_final.def \
	  edge_eq.gds=$(TOP_CLOSURE)/6_final.gds trellis_core.odb=$(CLOSURE)/6_final.odb trellis_core.v=$(CLOSURE)/6_final.v \
	  trellis_core.gds=$(CLOSURE)/6_final.gds trellis_core_eco.odb=$(ECO_RESULTS)/6_final.odb \
	  trellis_core_eco.v=$(ECO_RESULTS)/6_final.v trellis_core_eco.gds=$(ECO_RESULTS)/6_final.gds \
	  edge_eq_eco.gds=$(ECO_TOP_RESULTS)/6_final.gds

# Layout picture of each revision, with the changed nets and the used spares marked
# $(1) revision
define rev13_picture_rules
.PHONY: rev13-picture-$(1)
rev13-picture-$(1): $(call rev13_results,$(1))/6_final.odb
	grep "^$(rev13_bench.$(1))," $(REV13_SPARE_USE) | cut -d, -f2 > $(REV13_DIR)/$(1)/used_spares.txt
	{ cat $(call rev13_results,$(1))/6_0_patched_nets.txt; cat $(call rev13_results,$(1))/6_0_released.txt 2>/dev/null; } \
	  > $(REV13_DIR)/$(1)/routed_nets.txt
	$(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/picture.py RUN_LOG_NAME_STEM=picture \
	  PICTURE_DB=$(call rev13_results,$(1))/6_final.odb PICTURE_NETS=$(REV13_DIR)/$(1)/routed_nets.txt \
	  PICTURE_USED=$(REV13_DIR)/$(1)/used_spares.txt PICTURE_PNG=$(CURDIR)/runs/pictures/edge_eq_$(rev13_bench.$(1))_routed.png
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_picture_rules,$(revision))))
