# Checks of the release 1.3 revisions on their patched RTL

PYTHON ?= python3
SIGNOFF ?= signoff
REV13_CORES ?= 4

# Sign-off configuration, trace revision and four-state options of each revision
# The rounding revision's four-state run sets SOFT_SHIFT to 10, where rounding and truncation differ.
rev13_config.base = signoff/edge_eq_13.toml
rev13_config.eco = signoff/edge_eq_eco_13.toml
rev13_xcheck.base = --revision base13
rev13_xcheck.eco = --revision eco13 --soft-shift 10

REV13_TESTS = $(foreach check,bench trace xcheck,$(addprefix rev13-$(check)-,$(REV13_REVISIONS)))

.PHONY: $(REV13_TESTS)

# Bench of each revision
$(addprefix rev13-bench-,$(REV13_REVISIONS)): rev13-bench-%: rev13-rtl-%
	$(SIGNOFF) run $(rev13_config.$*) -j $(REV13_CORES) --only lock,design,bench --out $(REV13_DIR)/$*/checks/bench

# Port trace of each revision against the recorded one
$(addprefix rev13-trace-,$(REV13_REVISIONS)): rev13-trace-%: rev13-rtl-%
	$(PYTHON) tests/trace/compare.py --rtl $(call rev13_rtl,$*) --revision $(rev13_bench.$*) --build $(REV13_DIR)/$*/trace

# Four-state simulation of each revision's RTL
$(addprefix rev13-xcheck-,$(REV13_REVISIONS)): rev13-xcheck-%: rev13-rtl-%
	$(PYTHON) tests/xcheck/run.py --rtl $(call rev13_rtl,$*) $(rev13_xcheck.$*) --work $(REV13_DIR)/$*/checks/xcheck

.PHONY: rev13-tests
rev13-tests: $(REV13_TESTS)
