# Fomalhaut-EQ

.DEFAULT_GOAL := test

# Thread count of every flow run
# A run repeats exactly only at the same count. The sign-off builds run at 8, and CI's two levels at 4 each.
export NUM_CORES ?= 8

include flow/flow.mk
include flow/trace.mk
include tests/checks.mk
include flow/scan.mk
include flow/eco/eco.mk
include flow/eco/eco_top.mk
include tests/top_checks.mk
include flow/handoff.mk
