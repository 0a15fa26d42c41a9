# Port trace of the sustained workload

PYTHON ?= python3

# RTL and revision to check: the RTL holds the function of the truncating revision 1.3
TRACE_RTL ?= rtl
TRACE_REVISION ?= base13

.PHONY: trace-record trace-check

# Record once, on the base revision before the recursion is restructured
trace-record:
	$(PYTHON) tests/trace/record.py --record

trace-check:
	$(PYTHON) tests/trace/compare.py --rtl $(TRACE_RTL) --revision $(TRACE_REVISION)
