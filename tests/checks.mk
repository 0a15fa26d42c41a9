# Tests and sign-off runs

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS = trellis_core edge_eq
CHECK_OUT = build/checks

.PHONY: test model-test bench mutants early ci $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
        $(addprefix early-,$(LEVELS))

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

# Bench of each level on the RTL, tested where the partition stands
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(CHECK_OUT)/bench_$*

# Mutants and coverage of each level
mutants: $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants,coverage --out $(CHECK_OUT)/mutants_$*

# Constraints of each level before routing, on the placed partition and the top's floorplan
early: $(addprefix early-,$(LEVELS))

early-trellis_core: trellis_core-check
	$(SIGNOFF) run signoff/trellis_core.toml --early $(call results,trellis_core)/3_3_place_gp.odb --out $(CHECK_OUT)/early_trellis_core

early-edge_eq: edge_eq-check
	$(SIGNOFF) run signoff/edge_eq.toml --early $(call results,edge_eq)/2_floorplan.odb --out $(CHECK_OUT)/early_edge_eq

# The test command, with the ECO revision's bench and trace beside the base's, and those of both 1.3 revisions
test: model-test bench trace-check xcheck eco-bench eco-trace rev13-tests

# Continuous integration: the tests, mutants and coverage, and the flow through placement with its checks
# The top's floorplan takes the partition's views from its global placement, so that CI does not route the partition.
ci:
	$(MAKE) --no-print-directory -k -j4 model-test bench trace-check xcheck eco-bench eco-trace $(REV13_TESTS) mutants early \
	  VIEW_SOURCE=3_3_place_gp VIEW_STAGE=place NUM_CORES=4

# Four-state simulation after both resets, on the RTL
.PHONY: xcheck xcheck-netlist targets
xcheck:
	$(PYTHON) tests/xcheck/run.py --work $(CHECK_OUT)/xcheck

# The same on the final netlists of both levels
xcheck-netlist:
	$(PYTHON) tests/xcheck/run.py --work $(CHECK_OUT)/xcheck_netlist \
	  --netlist $(TOP_CLOSURE)/6_final.v --netlist $(CLOSURE)/6_final.v

# Targets of the statement of work that signoff does not measure
targets:
	$(PYTHON) tests/targets/check_targets.py

# Tie rule on the final databases of the top and of both partition revisions
# Sign-off's fanout check skips pins held at a constant, so this is the only bound on a tie net.
.PHONY: ties
ties:
	$(PYTHON) tests/ties/check_ties.py --db edge_eq=$(TOP_CLOSURE)/6_final.odb --db trellis_core=$(CLOSURE)/6_final.odb \
	  --db trellis_core_eco=$(ECO_RESULTS)/6_final.odb

# Spare cells on the same three databases, against the record that each level's placement wrote
# The ECO revision keeps the partition's spares where its placement put them, so it is held to the partition's record.
.PHONY: spares
spares:
	$(PYTHON) tests/spares/check_spares.py --level edge_eq $(TOP_CLOSURE)/6_final.odb $(call results,edge_eq)/spares.csv \
	  --level trellis_core $(CLOSURE)/6_final.odb $(call results,trellis_core)/spares.csv \
	  --level trellis_core_eco $(ECO_RESULTS)/6_final.odb $(dir $(ECO_BASE_SYNTH))spares.csv

# Sign-off of what release 1.3 delivers
# The partition and its ECO revision are signed off as in 1.2, and both 1.3 revisions of the top on the 1.2 top's final
# database, which the build shows to be the 1.2 release's layout. The steps run as branches once the partition and its
# views are built: the top's 1.2 layout with the 1.3 truncating revision, and beside it the partition's sign-off and
# the ECO revision, whose layout starts from that sign-off's parasitics. The 1.3 rounding revision joins both. Each
# antenna check reads only its revision's merged GDS and runs on about one core, so it runs beside the branches.
# A step whose earlier steps all passed runs even when another step failed, and the target fails if any did. A step
# that follows a failed one is not run and counts as failed, since it would build the failed stage again, beside the
# other steps that follow it. SIGNOFF_MODE=--release runs every sign-off run in release mode, which compares the
# figures with runs/signoff.csv in place of writing them.
SIGNOFF_STEPS = trellis_core-views eco-trace rev13-trace-base rev13-trace-eco signoff-trellis_core edge_eq-closure \
                signoff-trellis_core_eco eco-views release12-layout ties spares targets \
                rev13-layout-base signoff-rev13-base rev13-flat-timing-base rev13-change-timing-base \
                rev13-floorplan-base rev13-spares-base rev13-ties-base rev13-scan-sim-base rev13-xcheck-netlist-base \
                rev13-antenna-base \
                rev13-layout-eco signoff-rev13-eco rev13-flat-timing-eco rev13-change-timing-eco \
                rev13-floorplan-eco rev13-spares-eco rev13-ties-eco rev13-scan-sim-eco rev13-xcheck-netlist-eco \
                rev13-antenna-eco

# Sign-off of the 1.2 tops, which 1.3 replaces, with their own checks
SIGNOFF12_STEPS = trellis_core-views eco-trace signoff-trellis_core edge_eq-closure signoff-edge_eq flat-timing \
                  scan-sim-final xcheck-netlist targets ties spares antenna-boundary signoff-trellis_core_eco eco-views \
                  signoff-edge_eq_eco eco-flat-timing eco-scan-sim eco-xcheck-netlist eco-antenna-boundary
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_STATUS = $(SIGNOFF_LOGS)/steps
SIGNOFF_MODE ?=
SIGNOFF_FLAGS = $(if $(filter --release,$(SIGNOFF_MODE)),--release,--record)
SIGNOFF_BRANCHES ?= 3

# $(1) target, $(2) its steps
define signoff_target
.PHONY: $(1)
$(1):
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@$$(MAKE) --no-print-directory -j$(SIGNOFF_BRANCHES) $(addprefix signoff-step-,$(2))
	@failed=""; \
	for step in $(2); do \
	  grep -qx pass $(SIGNOFF_STATUS)/$$$$step 2>/dev/null || failed="$$$$failed $$$$step"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "== sign-off failed:$$$$failed"; exit 1; fi; \
	echo "== sign-off passed"
endef

$(eval $(call signoff_target,signoff,$(SIGNOFF_STEPS)))
$(eval $(call signoff_target,signoff-12,$(SIGNOFF12_STEPS)))

.PHONY: signoff-trellis_core signoff-edge_eq flat-timing

# One step, whose result is kept in a file so that the steps after it still run
# The step's earlier steps are its prerequisites; it runs only if each of them passed.
signoff-step-%:
	@echo "== sign-off: $* started at $$(date +%T)"
	@needed=""; \
	for step in $(patsubst signoff-step-%,%,$^); do \
	  grep -qx pass $(SIGNOFF_STATUS)/$$step 2>/dev/null || needed="$$needed $$step"; \
	done; \
	if [ -n "$$needed" ]; then \
	  echo "== sign-off: $* not run, since it follows$$needed, which did not pass" > $(SIGNOFF_STATUS)/$*.log; \
	  echo fail; \
	elif $(MAKE) -j1 --no-print-directory $* > $(SIGNOFF_STATUS)/$*.log 2>&1; then echo pass; else echo fail; fi \
	  > $(SIGNOFF_STATUS)/$*
	@tail -4 $(SIGNOFF_STATUS)/$*.log
	@echo "== sign-off: $* $$(cat $(SIGNOFF_STATUS)/$*) at $$(date +%T)"

# Order of the steps
# Only one step at a time may build a stage, so each branch waits for the partition's views, and the rounding
# revision for both branches. The partition's sign-off comes before each top's, whose check of levels reads its report.
# The own checks of a branch run one after another, because each reads the same stages' dates.
signoff-step-signoff-trellis_core signoff-step-edge_eq-closure: signoff-step-trellis_core-views
signoff-step-signoff-trellis_core_eco: signoff-step-signoff-trellis_core signoff-step-eco-trace
signoff-step-eco-views: signoff-step-signoff-trellis_core_eco
signoff-step-release12-layout: signoff-step-edge_eq-closure signoff-step-signoff-trellis_core_eco
signoff-step-ties: signoff-step-release12-layout
signoff-step-spares: signoff-step-ties
signoff-step-targets: signoff-step-spares

# 1.2 tops
signoff-step-signoff-edge_eq: signoff-step-edge_eq-closure signoff-step-signoff-trellis_core
signoff-step-flat-timing: signoff-step-signoff-edge_eq
signoff-step-scan-sim-final: signoff-step-flat-timing
signoff-step-xcheck-netlist: signoff-step-scan-sim-final
signoff-step-signoff-edge_eq_eco: signoff-step-eco-views signoff-step-signoff-edge_eq
signoff-step-antenna-boundary: signoff-step-edge_eq-closure
signoff-step-eco-flat-timing: signoff-step-signoff-edge_eq_eco signoff-step-spares
signoff-step-eco-scan-sim: signoff-step-eco-flat-timing
signoff-step-eco-xcheck-netlist: signoff-step-eco-scan-sim
signoff-step-eco-antenna-boundary: signoff-step-signoff-edge_eq_eco

# 1.3 truncating revision
signoff-step-rev13-layout-base: signoff-step-edge_eq-closure
signoff-step-signoff-rev13-base: signoff-step-rev13-layout-base signoff-step-signoff-trellis_core
signoff-step-rev13-flat-timing-base: signoff-step-signoff-rev13-base
signoff-step-rev13-change-timing-base: signoff-step-rev13-flat-timing-base
signoff-step-rev13-floorplan-base: signoff-step-rev13-change-timing-base
signoff-step-rev13-spares-base: signoff-step-rev13-floorplan-base
signoff-step-rev13-ties-base: signoff-step-rev13-spares-base
signoff-step-rev13-scan-sim-base: signoff-step-rev13-ties-base
signoff-step-rev13-xcheck-netlist-base: signoff-step-rev13-scan-sim-base
signoff-step-rev13-antenna-base: signoff-step-rev13-layout-base

# 1.3 rounding revision
signoff-step-rev13-layout-eco: signoff-step-rev13-layout-base signoff-step-release12-layout
signoff-step-signoff-rev13-eco: signoff-step-rev13-layout-eco signoff-step-eco-views
signoff-step-rev13-flat-timing-eco: signoff-step-signoff-rev13-eco signoff-step-targets
signoff-step-rev13-change-timing-eco: signoff-step-rev13-flat-timing-eco
signoff-step-rev13-floorplan-eco: signoff-step-rev13-change-timing-eco
signoff-step-rev13-spares-eco: signoff-step-rev13-floorplan-eco
signoff-step-rev13-ties-eco: signoff-step-rev13-spares-eco
signoff-step-rev13-scan-sim-eco: signoff-step-rev13-ties-eco
signoff-step-rev13-xcheck-netlist-eco: signoff-step-rev13-scan-sim-eco
signoff-step-rev13-antenna-eco: signoff-step-rev13-layout-eco

signoff-trellis_core: trellis_core-closure
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/trellis_core.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/trellis_core.log 2>&1 || (tail -60 $(SIGNOFF_LOGS)/trellis_core.log; exit 1)
	tail -3 $(SIGNOFF_LOGS)/trellis_core.log

signoff-edge_eq: edge_eq-closure
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/edge_eq.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/edge_eq.log 2>&1 || (tail -60 $(SIGNOFF_LOGS)/edge_eq.log; exit 1)
	tail -3 $(SIGNOFF_LOGS)/edge_eq.log

# Sign-off of the ECO revision at both levels
.PHONY: signoff-trellis_core_eco signoff-edge_eq_eco
signoff-trellis_core_eco:
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

signoff-edge_eq_eco:
	$(MAKE) --no-print-directory eco-top-signoff ECO_TOP_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Antenna ratios of the merged top GDS, with nets across the partition's edge judged whole
.PHONY: antenna-boundary
antenna-boundary: edge_eq-closure
	$(PYTHON) tests/antenna/boundary.py --gds $(TOP_CLOSURE)/6_final.gds --top edge_eq --work $(CHECK_OUT)/antenna \
	  --threads $(NUM_CORES)

# Flat timing across both levels, from the netlists and parasitics that sign-off extracted, in every mode and corner
FLAT_MODES = func shift
FLAT_CORNERS = slow typ fast
flat-timing:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(SIGNOFF_LOGS)/flat_$${mode}_$${corner}.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=build/signoff/edge_eq FLAT_PARTITION_OUT=build/signoff/trellis_core \
	    FLAT_VIEWS=$(VIEW_DIR) \
	    PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > $$log 2>&1 \
	    || failed="$$failed $$mode/$$corner"; \
	  grep -E "^flat: (PASS|FAIL)|^flat: .* setup|^flat: partition clock pin" $$log || echo "flat: FAIL $$mode $$corner, no verdict in $$log"; \
	  grep -q "^flat: PASS" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi
