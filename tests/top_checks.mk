# Own checks of both revisions of the top

ifeq ($(ECO_TOP_RESULTS),)
$(error tests/top_checks.mk reads the rounding revision's folders, so it must be included after flow/eco/eco_top.mk)
endif

TOP_REVISIONS = base eco
TOP_CHECKS = flat-timing floorplan spares ties scan-sim xcheck-netlist antenna

# Files of each revision: the top's final files, its partition, the partition's views and both sign-off runs
top_final.base = $(TOP_CLOSURE)/6_final
top_final.eco = $(ECO_TOP_RESULTS)/6_final
top_partition.base = $(CLOSURE)/6_final
top_partition.eco = $(ECO_RESULTS)/6_final
top_views.base = $(VIEW_DIR)
top_views.eco = $(ECO_VIEWS)
top_signoff.base = build/signoff/edge_eq
top_signoff.eco = $(ECO_TOP_SIGNOFF)
top_partition_signoff.base = build/signoff/trellis_core
top_partition_signoff.eco = $(ECO_PARTITION_SIGNOFF)
top_work.base = $(CHECK_OUT)/top_base
top_work.eco = $(ECO_TOP_DIR)/checks

# Four-state options: the rounding revision's run sets SOFT_SHIFT to 10, where rounding and truncation differ
top_xcheck.base = --revision base13
top_xcheck.eco = $(ECO_XCHECK)

# The metal option's instance, as the top's flow settings name it
TOP_OPTION := $(shell sed -n 's/^export METAL_OPTION_INSTANCE = //p' flow/edge_eq/config.mk)

# The rounding revision's tie-low option cell lost its load in metal, which the tie rule allows against its start
top_ties_base.eco = --base edge_eq=$(ECO_TOP_RESULTS)/6_0_base.odb

# Stop unless every file in $(1) exists
# These checks judge what the flow wrote and build nothing, so a missing file ends them with its name.
top_need = for file in $(1); do \
  test -f $$file || { echo "top: $$file is missing, and the own checks build nothing"; exit 1; }; \
done

# $(1) revision
define top_check_rules
.PHONY: $(addprefix top-,$(addsuffix -$(1),$(TOP_CHECKS) checks))

# Flat timing of the top with its partition, in every mode and corner, from both sign-off runs' parasitics
top-flat-timing-$(1):
	@mkdir -p $(top_work.$(1))
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(top_work.$(1))/flat_$$$${mode}_$$$${corner}.log; \
	  FLAT_MODE=$$$$mode FLAT_CORNER=$$$$corner FLAT_TOP_OUT=$(top_signoff.$(1)) \
	    FLAT_PARTITION_OUT=$(top_partition_signoff.$(1)) FLAT_VIEWS=$(top_views.$(1)) \
	    PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > $$$$log 2>&1; \
	  grep -E "^flat: (PASS|FAIL)|^flat: .* setup|^flat: partition clock pin" $$$$log || echo "flat: FAIL $$$$mode $$$$corner, no verdict in $$$$log"; \
	  grep -q "^flat: PASS" $$$$log || failed="$$$$failed $$$$mode/$$$$corner"; \
	done; done; \
	if [ -n "$$$$failed" ]; then echo "top $(1): flat timing failed:$$$$failed"; exit 1; fi

# Floorplan and scan on the final database
top-floorplan-$(1):
	@$$(call top_need,$(top_final.$(1)).odb $(call results,edge_eq)/scan_chains.txt)
	$(call orfs,edge_eq) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_6_final_$(1) \
	  CHECK_DB=$(top_final.$(1)).odb SCAN_CHAINS=$(call results,edge_eq)/scan_chains.txt

# Spare cells against the top's placement record
top-spares-$(1):
	@$$(call top_need,$(top_final.$(1)).odb $(call results,edge_eq)/spares.csv)
	$(PYTHON) tests/spares/check_spares.py --level edge_eq $(top_final.$(1)).odb $(call results,edge_eq)/spares.csv

# Tie rule, with the metal option's unused cell allowed
top-ties-$(1):
	@$$(call top_need,$(top_final.$(1)).odb)
	$(PYTHON) tests/ties/check_ties.py --db edge_eq=$(top_final.$(1)).odb --option edge_eq=$(TOP_OPTION) \
	  $(top_ties_base.$(1))

# Shift through every chain of the final netlists
top-scan-sim-$(1):
	@$$(call top_need,$(top_final.$(1)).v $(top_partition.$(1)).v $(call results,edge_eq)/scan_chains.txt)
	@mkdir -p $(top_work.$(1))
	$(PYTHON) tests/scan/shift.py --partition $(top_partition.$(1)).v --top $(top_final.$(1)).v \
	  --chains $(call results,edge_eq)/scan_chains.txt --cell-lib $(SCAN_CELL_LIB) --sram-dir $(SCAN_SRAM_DIR) \
	  --work $(top_work.$(1))/shift --jobs $(or $(NUM_CORES),4)

# Four-state simulation of the final netlists against the model of the revision
top-xcheck-netlist-$(1):
	@$$(call top_need,$(top_final.$(1)).v $(top_partition.$(1)).v)
	$(PYTHON) tests/xcheck/run.py --work $(top_work.$(1))/xcheck_netlist $(top_xcheck.$(1)) \
	  --netlist $(top_final.$(1)).v --netlist $(top_partition.$(1)).v

# Antenna ratios of the merged GDS, with nets across the partition's edge judged whole
top-antenna-$(1):
	@$$(call top_need,$(top_final.$(1)).gds)
	$(PYTHON) tests/antenna/boundary.py --gds $(top_final.$(1)).gds --top edge_eq --work $(top_work.$(1))/antenna \
	  --threads $(NUM_CORES)

# Every own check of the revision; each runs even when one before it fails
top-checks-$(1):
	@failed=""; \
	for check in $(TOP_CHECKS); do \
	  $$(MAKE) --no-print-directory top-$$$$check-$(1) || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "top $(1): failed:$$$$failed"; exit 1; fi; \
	echo "top $(1): every own check passed"
endef

$(foreach revision,$(TOP_REVISIONS),$(eval $(call top_check_rules,$(revision))))

.PHONY: top-checks
top-checks: $(addprefix top-checks-,$(TOP_REVISIONS))
