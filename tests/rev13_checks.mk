# Own checks of the 1.3 revisions

ifeq ($(REV13_DIR),)
$(error tests/rev13_checks.mk reads the 1.3 folders, so it must be included after flow/metal/metal.mk)
endif

# Spares that the metal change put to use, one row for each revision and spare
REV13_SPARE_USE ?= eco/spare_use.csv

# Final netlist of the partition that each revision merges
rev13_partition_netlist.base = $(CLOSURE)/6_final.v
rev13_partition_netlist.eco = $(ECO_RESULTS)/6_final.v

rev13_checks = $(REV13_DIR)/$(1)/checks
REV13_CHECKS = floorplan spares ties scan-sim antenna

# Stop unless every file in $(1) exists
# These checks judge what the metal change wrote and build nothing, so a missing file ends them with its name.
rev13_need = for file in $(1); do \
  test -f $$file || { echo "rev13: $$file is missing, and the 1.3 checks build nothing"; exit 1; }; \
done

# $(1) revision
define rev13_check_rules
.PHONY: $(addprefix rev13-,$(addsuffix -$(1),$(REV13_CHECKS) checks))

# Floorplan and scan on the final database, with the spare flop in use counted on its chain
rev13-floorplan-$(1):
	@$$(call rev13_need,$(call rev13_results,$(1))/6_final.odb $(call rev13_results,$(1))/scan_chains.txt)
	$(call rev13_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_6_final \
	  CHECK_DB=$(call rev13_results,$(1))/6_final.odb SCAN_CHAINS=$(call rev13_results,$(1))/scan_chains.txt

# Spare cells against the top's placement record, with those in use exactly as the change list gives
rev13-spares-$(1):
	@$$(call rev13_need,$(call rev13_results,$(1))/6_final.odb $(REV13_SPARE_USE))
	$(PYTHON) tests/spares/check_spares.py --level edge_eq $(call rev13_results,$(1))/6_final.odb \
	  $(call results,edge_eq)/spares.csv --used $(REV13_SPARE_USE) --revision $(rev13_bench.$(1))

# Tie rule, where a tie cell that the change freed of its last load may stay as the 1.2 top has it
rev13-ties-$(1):
	@$$(call rev13_need,$(call rev13_results,$(1))/6_final.odb $(call rev13_results,$(1))/6_0_base.odb)
	$(PYTHON) tests/ties/check_ties.py --db edge_eq=$(call rev13_results,$(1))/6_final.odb \
	  --base edge_eq=$(call rev13_results,$(1))/6_0_base.odb

# Shift through every chain of the final netlists, with the revision's own chain lengths
rev13-scan-sim-$(1):
	@$$(call rev13_need,$(call rev13_results,$(1))/6_final.v $(call rev13_results,$(1))/scan_chains.txt \
	  $(rev13_partition_netlist.$(1)))
	@mkdir -p $(call rev13_checks,$(1))
	$(PYTHON) tests/scan/shift.py --partition $(rev13_partition_netlist.$(1)) --top $(call rev13_results,$(1))/6_final.v \
	  --chains $(call rev13_results,$(1))/scan_chains.txt --cell-lib $(SCAN_CELL_LIB) --sram-dir $(SCAN_SRAM_DIR) \
	  --work $(call rev13_checks,$(1))/shift --jobs $(or $(NUM_CORES),4)

# Antenna ratios of the merged GDS, with nets across the partition's edge judged whole
rev13-antenna-$(1):
	@$$(call rev13_need,$(call rev13_results,$(1))/6_final.gds)
	$(PYTHON) tests/antenna/boundary.py --gds $(call rev13_results,$(1))/6_final.gds --top edge_eq \
	  --work $(call rev13_checks,$(1))/antenna --threads $(NUM_CORES)

# Every own check of the revision; each runs even when one before it fails
rev13-checks-$(1):
	@failed=""; \
	for check in $(REV13_CHECKS); do \
	  $$(MAKE) --no-print-directory rev13-$$$$check-$(1) || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "rev13 $(1): failed:$$$$failed"; exit 1; fi; \
	echo "rev13 $(1): every own check passed"
endef

$(foreach revision,$(REV13_REVISIONS),$(eval $(call rev13_check_rules,$(revision))))

.PHONY: rev13-checks
rev13-checks: $(addprefix rev13-checks-,$(REV13_REVISIONS))
