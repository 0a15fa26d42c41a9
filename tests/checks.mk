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

# The test command
test: model-test bench trace-check xcheck

# Continuous integration: the tests, mutants and coverage, and the flow through placement with its checks
ci:
	$(MAKE) --no-print-directory -k -j4 model-test bench trace-check xcheck mutants early

# Four-state simulation after both resets, on the RTL
.PHONY: xcheck xcheck-netlist targets
xcheck:
	$(PYTHON) tests/xcheck/run.py --work $(CHECK_OUT)/xcheck

# The same on the final netlists of both levels
xcheck-netlist:
	$(PYTHON) tests/xcheck/run.py --work $(CHECK_OUT)/xcheck_netlist \
	  --netlist $(call results,edge_eq)/6_final.v --netlist $(call results,trellis_core)/6_final.v

# Targets of the statement of work that signoff does not measure
targets:
	$(PYTHON) tests/targets/check_targets.py
