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

# The test command, with the rounding revision's bench, trace and four-state run beside the truncating revision's
test: model-test bench trace-check xcheck eco-bench eco-trace eco-xcheck power-banks

# Power of a candidate top before detailed routing
# The sustained workload is simulated on the candidate's own netlist, and its power taken with global-route
# parasitics, calibrated once on the 1.2 top's global-route database against its sign-off figure. The partition adds
# its own sign-off figure, which 1.4 keeps from 1.2.
POWER_DB ?= $(call results,edge_eq)/5_1_grt.odb
POWER_REVISION ?= base13
POWER_PARTITION_MW ?= 25.07
.PHONY: power-estimate power-tree
power-estimate:
	$(PYTHON) tests/power/estimate.py --db $(POWER_DB) --rev $(POWER_REVISION) --partition-mw $(POWER_PARTITION_MW) \
	  --work $(CHECK_OUT)/power_estimate

# The top's clock trees by level and cell kind, with their power, from a sign-off run of the top
POWER_RUN ?= build/signoff/edge_eq
power-tree:
	@mkdir -p $(CHECK_OUT)/power_tree
	$(PYTHON) tests/power/clock_tree.py --run $(POWER_RUN) --work $(CHECK_OUT)/power_tree \
	  --rst $(CHECK_OUT)/power_tree/tree.rst --tsv $(CHECK_OUT)/power_tree/tree.tsv

# Load fraction of every register bank of the top on the sustained workload, in release 1.3 and with the clock gates
# The gates' list in tests/power/bank_gates.csv must match the RTL, and each gate must be enabled in exactly the
# cycles in which release 1.3 loads its bank.
.PHONY: power-banks
power-banks:
	$(PYTHON) tests/power/bank_load.py --build $(CHECK_OUT)/banks

# Continuous integration: the tests, mutants and coverage, and the flow through placement with its checks
# The top's floorplan takes the partition's views from its global placement, so that CI does not route the partition.
ci:
	$(MAKE) --no-print-directory -k -j4 model-test bench trace-check xcheck eco-bench eco-trace eco-xcheck mutants early \
	  VIEW_SOURCE=3_3_place_gp VIEW_STAGE=place NUM_CORES=4

# Four-state simulation after both resets, on the RTL
.PHONY: xcheck targets
xcheck:
	$(PYTHON) tests/xcheck/run.py --work $(CHECK_OUT)/xcheck --revision base13

# Targets of the statement of work that signoff does not measure
targets:
	$(PYTHON) tests/targets/check_targets.py

# Tie rule and spare cells on both partition revisions, against the record that the partition's placement wrote
# Sign-off's fanout check skips pins held at a constant, so the tie check is the only bound on a tie net. The ECO
# revision keeps the partition's spares where its placement put them, so it is held to the partition's record. The
# tops' own checks are in tests/top_checks.mk.
.PHONY: partition-ties partition-spares
partition-ties:
	$(PYTHON) tests/ties/check_ties.py --db trellis_core=$(CLOSURE)/6_final.odb --db trellis_core_eco=$(ECO_RESULTS)/6_final.odb

partition-spares:
	$(PYTHON) tests/spares/check_spares.py --level trellis_core $(CLOSURE)/6_final.odb $(call results,trellis_core)/spares.csv \
	  --level trellis_core_eco $(ECO_RESULTS)/6_final.odb $(dir $(ECO_BASE_SYNTH))spares.csv

# The partition and its ECO revision against release 1.2's digests
.PHONY: release12-partition
# The ECO's results are named through its target, because flow/eco/eco.mk, which names them, is read after this file.
release12-partition: trellis_core-closure eco-layout
	$(PYTHON) tests/release/same_layout.py --digests runs/release12_layout.txt --some \
	  trellis_core.odb=$(CLOSURE)/6_final.odb trellis_core.v=$(CLOSURE)/6_final.v trellis_core.gds=$(CLOSURE)/6_final.gds \
	  trellis_core_eco.odb=$(ECO_RESULTS)/6_final.odb trellis_core_eco.v=$(ECO_RESULTS)/6_final.v \
	  trellis_core_eco.gds=$(ECO_RESULTS)/6_final.gds

# Sign-off of what release 1.4 delivers
# The partition and its ECO revision are signed off as in 1.2, and both 1.4 tops: the truncating top from its
# synthesis, and the rounding top made from it by its metal option. The steps run as branches once the partition and
# its views are built: the truncating top's layout, and beside it the partition's sign-off and the ECO revision, whose
# layout starts from that sign-off's parasitics. The rounding top joins both. Each antenna check reads only its
# revision's merged GDS and runs on about one core, so it runs beside the branches.
# A step whose earlier steps all passed runs even when another step failed, and the target fails if any did. A step
# that follows a failed one is not run and counts as failed, since it would build the failed stage again, beside the
# other steps that follow it. SIGNOFF_MODE=--release runs every sign-off run in release mode, which compares the
# figures with runs/signoff.csv in place of writing them.
SIGNOFF_STEPS = trellis_core-views trace-check eco-trace signoff-trellis_core edge_eq-closure \
                signoff-trellis_core_eco eco-views release12-partition partition-ties partition-spares \
                signoff-edge_eq $(addsuffix -base,$(addprefix top-,$(TOP_CHECKS))) targets \
                eco-top-layout signoff-edge_eq_eco $(addsuffix -eco,$(addprefix top-,$(TOP_CHECKS)))
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_STATUS = $(SIGNOFF_LOGS)/steps
SIGNOFF_MODE ?=
SIGNOFF_FLAGS = $(if $(filter --release,$(SIGNOFF_MODE)),--release,--record)
SIGNOFF_BRANCHES ?= 3

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_BRANCHES) $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qx pass $(SIGNOFF_STATUS)/$$step 2>/dev/null || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "== sign-off failed:$$failed"; exit 1; fi; \
	echo "== sign-off passed"

.PHONY: signoff-trellis_core signoff-edge_eq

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
# Only one step at a time may build a stage, so each branch waits for the partition's views, and the rounding top for
# both branches. The partition's sign-off comes before each top's, whose check of levels reads its report. The own
# checks of a branch run one after another.
signoff-step-signoff-trellis_core signoff-step-edge_eq-closure: signoff-step-trellis_core-views
signoff-step-signoff-trellis_core_eco: signoff-step-signoff-trellis_core signoff-step-eco-trace
signoff-step-eco-views: signoff-step-signoff-trellis_core_eco
signoff-step-release12-partition: signoff-step-eco-views
signoff-step-partition-ties: signoff-step-release12-partition
signoff-step-partition-spares: signoff-step-partition-ties

# Truncating top
signoff-step-signoff-edge_eq: signoff-step-edge_eq-closure signoff-step-signoff-trellis_core signoff-step-trace-check
signoff-step-top-flat-timing-base: signoff-step-signoff-edge_eq
signoff-step-top-floorplan-base: signoff-step-top-flat-timing-base
signoff-step-top-spares-base: signoff-step-top-floorplan-base
signoff-step-top-ties-base: signoff-step-top-spares-base
signoff-step-top-scan-sim-base: signoff-step-top-ties-base
signoff-step-top-xcheck-netlist-base: signoff-step-top-scan-sim-base
signoff-step-targets: signoff-step-top-xcheck-netlist-base
signoff-step-top-antenna-base: signoff-step-edge_eq-closure

# Rounding top
signoff-step-eco-top-layout: signoff-step-edge_eq-closure signoff-step-eco-views
signoff-step-signoff-edge_eq_eco: signoff-step-eco-top-layout signoff-step-signoff-edge_eq
signoff-step-top-flat-timing-eco: signoff-step-signoff-edge_eq_eco signoff-step-partition-spares
signoff-step-top-floorplan-eco: signoff-step-top-flat-timing-eco
signoff-step-top-spares-eco: signoff-step-top-floorplan-eco
signoff-step-top-ties-eco: signoff-step-top-spares-eco
signoff-step-top-scan-sim-eco: signoff-step-top-ties-eco
signoff-step-top-xcheck-netlist-eco: signoff-step-top-scan-sim-eco
signoff-step-top-antenna-eco: signoff-step-eco-top-layout

signoff-trellis_core: trellis_core-closure
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/trellis_core.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/trellis_core.log 2>&1 || (tail -60 $(SIGNOFF_LOGS)/trellis_core.log; exit 1)
	tail -3 $(SIGNOFF_LOGS)/trellis_core.log

signoff-edge_eq: edge_eq-closure
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/edge_eq.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/edge_eq.log 2>&1 || (tail -60 $(SIGNOFF_LOGS)/edge_eq.log; exit 1)
	tail -3 $(SIGNOFF_LOGS)/edge_eq.log

# Sign-off of the rounding revision at both levels
.PHONY: signoff-trellis_core_eco signoff-edge_eq_eco
signoff-trellis_core_eco:
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

signoff-edge_eq_eco:
	$(MAKE) --no-print-directory eco-top-signoff ECO_TOP_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Modes and corners of flat timing
FLAT_MODES = func shift
FLAT_CORNERS = slow typ fast
