# ECO revision of the top level

# Build folder of the top's revision
# Sign-off finds the merged GDS through the same variable, so it is exported.
export ECO_TOP_BUILD ?= $(ECO_BUILD)/top
ECO_TOP_DIR = $(abspath $(ECO_TOP_BUILD))
ECO_TOP_FLOW = $(ECO_TOP_DIR)/flow
ECO_TOP_RESULTS = $(ECO_TOP_FLOW)/edge_eq/results/ihp-sg13g2/edge_eq/eco
ECO_TOP_LOGS = $(ECO_TOP_DIR)/logs
ECO_TOP_SIGNOFF = $(ECO_TOP_DIR)/signoff
ECO_TOP_CORES ?= $(ECO_CORES)

# ECO partition: GDS, final netlist, views and sign-off run
ECO_PARTITION = $(ECO_RESULTS)
ECO_VIEWS ?= $(ECO_FLOW)/trellis_core/views
ECO_PARTITION_SIGNOFF = $(ECO_DIR)/signoff

.PHONY: eco-top-gds eco-top-signoff eco-flat-timing eco-scan-sim eco-xcheck eco-xcheck-netlist

# Merged GDS of the top
# ORFS streams the top's final DEF again and merges the kit's cells, the SRAMs and the ECO partition's GDS, as the
# base flow did with the base partition. It runs in a variant of its own, on a copy of the DEF, and leaves the top's
# build alone.
eco_top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/edge_eq/config.mk \
               FLOW_BUILD=$(ECO_TOP_FLOW) FLOW_VARIANT=eco BLOCK_GDS=$(ECO_PARTITION)/6_final.gds \
               BLOCK_LEFS=$(ECO_VIEWS)/trellis_core.lef
ECO_TOP_MERGE_LOG = $(ECO_TOP_FLOW)/edge_eq/logs/ihp-sg13g2/edge_eq/eco/6_1_merge.log

$(ECO_TOP_RESULTS)/6_final.gds: $(TOP_CLOSURE)/6_final.odb $(ECO_PARTITION)/6_final.gds $(ECO_VIEWS)/trellis_core.lef
	@echo "== edge_eq eco: merging the ECO partition into the top's GDS"
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_MERGE_LOG)
	mkdir -p $(ECO_TOP_RESULTS) $(dir $(ECO_TOP_MERGE_LOG))
	cp $(TOP_CLOSURE)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(eco_top_orfs) do-gds
	test -f $(ECO_TOP_MERGE_LOG) && ! grep -F "[ERROR]" $(ECO_TOP_MERGE_LOG)
	test -s $@

eco-top-gds: $(ECO_TOP_RESULTS)/6_final.gds

# Sign-off of the top's revision, with --record in ECO_TOP_SIGNOFF_FLAGS to renew its rows of the run record
# The partition's ECO sign-off must have passed first, since the check of levels reads its report.
ECO_TOP_SIGNOFF_FLAGS ?=

eco-top-signoff: $(ECO_TOP_RESULTS)/6_final.gds
	@mkdir -p $(ECO_TOP_LOGS)
	$(SIGNOFF) run signoff/edge_eq_eco.toml -j $(ECO_TOP_CORES) --out $(ECO_TOP_SIGNOFF) $(ECO_TOP_SIGNOFF_FLAGS) \
	  > $(ECO_TOP_LOGS)/edge_eq_eco.log 2>&1 || (tail -60 $(ECO_TOP_LOGS)/edge_eq_eco.log; exit 1)
	tail -3 $(ECO_TOP_LOGS)/edge_eq_eco.log

# Flat timing of both ECO sign-off runs, in every mode and corner
eco-flat-timing:
	@mkdir -p $(ECO_TOP_LOGS)
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(ECO_TOP_LOGS)/flat_$${mode}_$${corner}.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(ECO_TOP_SIGNOFF) FLAT_PARTITION_OUT=$(ECO_PARTITION_SIGNOFF) \
	    FLAT_VIEWS=$(ECO_VIEWS) \
	    PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^flat: (PASS|FAIL)|^flat: .* setup|^flat: partition clock pin" $$log || echo "flat: FAIL $$mode $$corner, no verdict in $$log"; \
	  grep -q "^flat: PASS" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "ECO flat timing failed:$$failed"; exit 1; fi

# Shift through every chain of the top's final netlist with the ECO partition's
eco-scan-sim: $(TOP_CLOSURE)/6_final.odb $(ECO_PARTITION)/6_final.odb
	@mkdir -p $(ECO_TOP_DIR)/scan
	$(PYTHON) tests/scan/shift.py --partition $(ECO_PARTITION)/6_final.v --top $(TOP_CLOSURE)/6_final.v \
	  --chains $(call results,edge_eq)/scan_chains.txt --cell-lib $(SCAN_CELL_LIB) --sram-dir $(SCAN_SRAM_DIR) \
	  --work $(ECO_TOP_DIR)/scan/shift --jobs $(or $(NUM_CORES),4)

# Antenna ratios of the ECO revision's merged top GDS
.PHONY: eco-antenna-boundary
eco-antenna-boundary: $(ECO_TOP_RESULTS)/6_final.gds
	$(PYTHON) tests/antenna/boundary.py --gds $< --top edge_eq --work $(ECO_TOP_DIR)/antenna --threads $(NUM_CORES)

# Four-state simulation against the model's ECO revision
# SOFT_SHIFT is set to 10, because at 0 rounding and truncation give the same words in the case that the check sends.
ECO_XCHECK = --revision eco --soft-shift 10

eco-xcheck: $(ECO_RTL)/.patched
	$(PYTHON) tests/xcheck/run.py --work $(ECO_TOP_DIR)/xcheck --rtl $(ECO_RTL) $(ECO_XCHECK)

eco-xcheck-netlist: $(TOP_CLOSURE)/6_final.odb $(ECO_PARTITION)/6_final.odb
	$(PYTHON) tests/xcheck/run.py --work $(ECO_TOP_DIR)/xcheck_netlist $(ECO_XCHECK) \
	  --netlist $(TOP_CLOSURE)/6_final.v --netlist $(ECO_PARTITION)/6_final.v
