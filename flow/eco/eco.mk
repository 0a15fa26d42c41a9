# Functional ECO of the trellis partition

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
ECO_CORES ?= 4

# Build folder of the ECO
# Sign-off finds the patched RTL and the ECO's databases through the same variable, so it is exported.
export ECO_BUILD ?= build/eco
ECO_DIR = $(abspath $(ECO_BUILD))
ECO_RTL = $(ECO_DIR)/rtl
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/trellis_core/results/ihp-sg13g2/trellis_core/eco

# Frozen partition that the ECO starts from: its RTL, synthesized netlist and final database
ECO_SOURCE ?= rtl
ECO_BASE_FLOW ?= $(CURDIR)/build/flow
ECO_BASE_SYNTH ?= $(ECO_BASE_FLOW)/trellis_core/results/ihp-sg13g2/trellis_core/base/1_2_yosys.v
ECO_BASE ?= $(ECO_BASE_FLOW)/trellis_core/results/ihp-sg13g2/trellis_core/closure

# ORFS on the partition, in the ECO's own build folder and variant
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trellis_core/config.mk \
           FLOW_BUILD=$(ECO_FLOW) FLOW_VARIANT=eco

.PHONY: eco-rtl eco-bench eco-trace eco-synth eco-cones eco-layout eco-signoff eco

# Patched copy of the RTL
# The source folder is recorded, so that a copy from another folder is patched again.
.PHONY: eco-force
eco-force:

$(ECO_DIR)/source.txt: eco-force
	@mkdir -p $(dir $@)
	@echo "$(abspath $(ECO_SOURCE))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RTL)/.patched: $(ECO_DIR)/source.txt $(wildcard $(ECO_SOURCE)/*.sv) eco/soft_rounding.patch
	@echo "== trellis_core eco: patching a copy of the RTL"
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(ECO_SOURCE)/*.sv $(ECO_RTL)/
	patch --no-backup-if-mismatch -d $(ECO_DIR) -p1 < eco/soft_rounding.patch
	touch $@

eco-rtl: $(ECO_RTL)/.patched

# Bench of the eco revision on the patched RTL, and the port trace against the recorded one
eco-bench: $(ECO_RTL)/.patched
	$(SIGNOFF) run signoff/trellis_core_eco.toml -j $(ECO_CORES) --only lock,design,bench --out $(ECO_DIR)/checks/bench

eco-trace: $(ECO_RTL)/.patched
	$(PYTHON) tests/trace/compare.py --rtl $(ECO_RTL) --revision eco --build $(ECO_DIR)/trace

# Synthesis of the patched RTL with the partition's own settings
ECO_RTL_FILES = $(ECO_RTL)/eq_pkg.sv $(filter-out $(ECO_RTL)/eq_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RTL)/.patched
	@echo "== trellis_core eco: synthesis of the patched RTL"
	$(eco_orfs) RTL_FILES="$(ECO_RTL_FILES)" do-yosys-canonicalize do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# Copy of the frozen database
$(ECO_RESULTS)/6_0_base.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_BASE)/6_final.v
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(ECO_BASE)/6_final.v $(ECO_RESULTS)/6_0_base.v
	cp $(ECO_BASE)/6_final.odb $@

# Registers whose fan-in changed, the gates that the change costs, and the gates that patch the database
$(ECO_RESULTS)/eco_cones.txt: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE_SYNTH) $(ECO_RESULTS)/6_0_base.odb flow/eco/cones.py
	@echo "== trellis_core eco: changed cones"
	$(PYTHON) flow/eco/cones.py --base $(ECO_BASE_SYNTH) --final $(ECO_RESULTS)/6_0_base.v --eco $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $@.new \
	  > $(ECO_RESULTS)/eco_cones.log 2>&1; status=$$?; cat $(ECO_RESULTS)/eco_cones.log; exit $$status
	mv $@.new $@

eco-cones: $(ECO_RESULTS)/eco_cones.txt

# Patch of the routed database
# The gates go into the copy of the frozen database, and the flow's own detailed route, fill, final report and GDS
# then run on it in the ECO's variant.
# The sizing of the new gates keeps a setup margin in ns over the global-route estimate of their wires. On the first
# routed ECO, that estimate read the soft-value paths 1.0 ns faster than sign-off.
ECO_SETUP_MARGIN ?= 1.5

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/eco_cones.txt flow/eco/functional_eco.tcl flow/connect.tcl
	@echo "== trellis_core eco: patching the routed database"
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_0_functional_eco \
	  ECO_CONES=$(ECO_RESULTS)/eco_cones.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	test -s $@
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/5_1_grt.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_1_grt.odb
	@echo "== trellis_core eco: detailed route, fill and final report"
	$(eco_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	@echo "== trellis_core eco: GDS"
	$(eco_orfs) do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# Sign-off of the ECO, with --record in ECO_SIGNOFF_FLAGS to renew its rows of the run record
ECO_SIGNOFF_FLAGS ?=

eco-signoff: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/trellis_core_eco.toml -j $(ECO_CORES) --out $(ECO_DIR)/signoff $(ECO_SIGNOFF_FLAGS)

eco: eco-trace eco-signoff
