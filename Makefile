# Fomalhaut-EQ

.DEFAULT_GOAL := test

include flow/flow.mk
include flow/trace.mk
include tests/checks.mk
include flow/scan.mk
