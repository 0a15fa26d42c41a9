# Functional ECO of the trellis partition

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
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

# Stamps of each step's inputs
# A step runs when the hash of its input files or settings changes, as the levels' stages do, so that a new checkout
# with the build folder of the same commit rebuilds nothing.
ECO_STAMPS = $(ECO_DIR)/stamps

# ORFS on the partition, in the ECO's own build folder and variant
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trellis_core/config.mk \
           FLOW_BUILD=$(ECO_FLOW) FLOW_VARIANT=eco

.PHONY: eco-rtl eco-bench eco-trace eco-synth eco-cones eco-layout eco-signoff eco-views eco

# Patched copy of the RTL
# The source folder is recorded, so that a copy from another folder is patched again. The rounding revision takes the
# soft-value rounding in the partition and the tie-high cell of the design version's metal option in the top.
ECO_PATCHES = eco/soft_rounding.patch eco/metal_option_03.patch
.PHONY: eco-force
eco-force:

$(ECO_DIR)/source.txt: eco-force
	@mkdir -p $(dir $@)
	@new=$@.$$$$; echo "$(abspath $(ECO_SOURCE))" > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_STAMPS)/patch.hash: $(ECO_DIR)/source.txt FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(sort $(wildcard $(ECO_SOURCE)/*.sv)) $(ECO_PATCHES)

$(ECO_RTL)/.patched: $(ECO_STAMPS)/patch.hash
	@echo "== trellis_core eco: patching a copy of the RTL"
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(ECO_SOURCE)/*.sv $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(ECO_DIR) -p1 < $$patch || exit 1; \
	done
	touch $@

eco-rtl: $(ECO_RTL)/.patched

# Bench of the eco revision on the patched RTL, and the port trace against the recorded one
eco-bench: $(ECO_RTL)/.patched
	$(SIGNOFF) run signoff/trellis_core_eco.toml -j $(ECO_CORES) --only lock,design,bench --out $(ECO_DIR)/checks/bench

eco-trace: $(ECO_RTL)/.patched
	$(PYTHON) tests/trace/compare.py --rtl $(ECO_RTL) --revision eco13 --build $(ECO_DIR)/trace

# Synthesis of the patched RTL with the partition's own settings
# Yosys first reads the RTL into one canonical file, as the levels' synthesis does, and only a change in that file or
# in the settings maps it again, so that a change in the top's RTL leaves the partition's patch alone.
ECO_RTL_FILES = $(ECO_RTL)/eq_pkg.sv $(filter-out $(ECO_RTL)/eq_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))

$(ECO_STAMPS)/read.done: $(ECO_RTL)/.patched $(call stamps,trellis_core)/synth.settings
	@echo "== trellis_core eco: reading the patched RTL"
	$(eco_orfs) RTL_FILES="$(ECO_RTL_FILES)" do-yosys-canonicalize
	touch $@

$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/read.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(call stamps,trellis_core)/synth.settings $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth.hash
	@echo "== trellis_core eco: synthesis of the patched RTL"
	$(eco_orfs) RTL_FILES="$(ECO_RTL_FILES)" do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# Copy of the frozen database
# It follows the content of the partition's final files, whose dates move whenever the partition's stamps are renewed.
$(ECO_STAMPS)/base.hash: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_BASE)/6_final.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_BASE)/6_final.v

$(ECO_RESULTS)/6_0_base.odb: $(ECO_STAMPS)/base.hash
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(ECO_BASE)/6_final.v $(ECO_RESULTS)/6_0_base.v
	cp $(ECO_BASE)/6_final.odb $@

# Gates of the patch
# The rounding is written as gates that read the frozen quantizers' truncated bits and saturation flags, so that only
# the half, the bits below it, the increment and the final selection are new. Yosys maps the few expressions among
# them, the saturation flags that stand for frozen nets and the shift's mask.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_STAMPS)/gates.hash: FORCE
	@$(PYTHON) flow/stamp.py $@ eco/soft_rounding_gates.sv

$(ECO_RESULTS)/soft_rounding_gates.v: $(ECO_STAMPS)/gates.hash
	@echo "== trellis_core eco: mapping the patch gates"
	mkdir -p $(ECO_RESULTS)
	$(YOSYS) -q -l $(ECO_RESULTS)/soft_rounding_gates.log -p "read_liberty -lib $(ECO_LIBERTY); \
	  read_slang eco/soft_rounding_gates.sv --top soft_rounding_gates; synth -top soft_rounding_gates -flatten; abc -liberty $(ECO_LIBERTY); \
	  opt_clean -purge; write_verilog -noattr -noexpr $@"

# Registers whose fan-in changed, the gates that the change costs, and the gates that patch the database
# Each port of the patch gates stands for the registers of the same bits: the differences and the shift that the
# quantizers read, and the soft-value registers that they load.
ECO_BIND = difference=u_soft.difference_q shift=shift_select value=sv_data

# Frozen cells on the soft-value paths that the patch sizes up
# Each is found by what it drives, since every base numbers its cells afresh. The first quantizer's low saturation
# flag is named by the patch net that stands for it. Every repeater of drive 1 in the trees of shift_select[0] and
# [1], which feed every quantizer's shifter, goes to drive 2. On release 1.1, an OpenSTA trial on the first ECO
# build's sign-off parasitics gave nine of those repeaters and the flag +0.17 ns on the worst soft value, from
# -0.573 ns. A description can also pick one repeater, by the span of difference bits that its shifter gates read
# (shift[0]>difference[50:45]), which found exactly that trial's cells on the 1.1 base.
ECO_RESIZE ?= quantize[0].below=sg13g2_a21oi_2 shift[0]>*=2 shift[1]>*=2

$(ECO_STAMPS)/cones_settings.txt: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; echo '$(ECO_RESIZE)' > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_STAMPS)/cones.hash: $(ECO_STAMPS)/cones_settings.txt FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/eco/cones.py

$(ECO_RESULTS)/eco_cones.txt: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE_SYNTH) $(ECO_RESULTS)/6_0_base.odb \
                              $(ECO_RESULTS)/soft_rounding_gates.v $(ECO_STAMPS)/cones.hash
	@echo "== trellis_core eco: changed cones"
	$(PYTHON) flow/eco/cones.py --base $(ECO_BASE_SYNTH) --final $(ECO_RESULTS)/6_0_base.v --eco $(ECO_RESULTS)/1_2_yosys.v \
	  --patch $(ECO_RESULTS)/soft_rounding_gates.v --bind $(ECO_BIND) --liberty $(ECO_LIBERTY) \
	  --resize $(foreach entry,$(ECO_RESIZE),'$(entry)') --out $@.new \
	  > $(ECO_RESULTS)/eco_cones.log 2>&1; status=$$?; cat $(ECO_RESULTS)/eco_cones.log; exit $$status
	mv $@.new $@

eco-cones: $(ECO_RESULTS)/eco_cones.txt

# Sign-off parasitics of the frozen partition, which rank the equal nets that a new load may take by their slack
ECO_BASE_SIGNOFF ?= $(CURDIR)/build/signoff/trellis_core
ECO_SPEF ?= $(ECO_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef

# Patch of the routed database
# The gates go into the copy of the frozen database, and the flow's own detailed route, fill, final report and GDS
# then run on it in the ECO's variant.
# The patch is timed on the frozen partition's sign-off parasitics for the nets that it leaves alone and on the global
# route's estimate for the rest. The new gates are sized, and their long wires buffered, where a soft value has less
# setup slack than this margin in ns. On the 1.1 base the step reads the worst soft value at +0.115 ns, and sign-off
# at +0.241 ns, so a margin of 0 leaves that patch as it signed off.
ECO_SETUP_MARGIN ?= 0.0

# Frozen nets under this setup slack in ns at sign-off pull the gates that load the changed registers towards them
ECO_ISOLATE_SLACK ?= 1.0

# Frozen nets under this setup slack in ns at sign-off drive the patch's far loads through a buffer of their own
ECO_SHIELD_SLACK ?= 2.0

# Frozen paths under this setup slack in ns on the patch step's timing get their cells sized up in place where that
# helps, since the patch's wires slow them by coupling (11 ps on the loop of the release 1.2 base)
ECO_FROZEN_GUARD ?= 0.03

# The settings are hashed by value, and the parasitics by content, since every sign-off run of the partition writes
# them again.
ECO_PATCH_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ISOLATE_SLACK=$(ECO_ISOLATE_SLACK) \
                     ECO_SHIELD_SLACK=$(ECO_SHIELD_SLACK) ECO_FROZEN_GUARD=$(ECO_FROZEN_GUARD)

$(ECO_STAMPS)/patch_settings.txt: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; echo '$(ECO_PATCH_SETTINGS)' > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_STAMPS)/functional.hash: $(ECO_STAMPS)/patch_settings.txt $(ECO_SPEF) FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(ECO_SPEF) flow/eco/functional_eco.tcl flow/connect.tcl

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/eco_cones.txt $(ECO_STAMPS)/functional.hash
	@echo "== trellis_core eco: patching the routed database"
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_0_functional_eco \
	  ECO_CONES=$(ECO_RESULTS)/eco_cones.txt ECO_SPEF=$(ECO_SPEF) $(ECO_PATCH_SETTINGS)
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

# Gates of the frozen database that the patch removed, from the netlists before and after it
$(ECO_RESULTS)/eco_swept.txt: $(ECO_RESULTS)/6_final.odb
	awk '$$1 ~ /^sg13g2_/ {print $$2}' $(ECO_RESULTS)/6_0_base.v | sort > $@.base
	awk '$$1 ~ /^sg13g2_/ {print $$2}' $(ECO_RESULTS)/6_final.v | sort > $@.final
	comm -23 $@.base $@.final > $@
	rm $@.base $@.final

# Sign-off of the ECO, with --record in ECO_SIGNOFF_FLAGS to renew its rows of the run record
# The configuration excepts the cells that the patch changed in signoff/trellis_core_eco_frozen.toml, which
# flow/eco/frozen_except.py writes from the changed registers of the cones, the swept gates and the cells that the
# patch step resized or moved. The run stops here when the committed file differs from the one that this build gives,
# and the build's file can then be reviewed and committed.
ECO_SIGNOFF_FLAGS ?=
ECO_FROZEN = signoff/trellis_core_eco_frozen.toml

eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_swept.txt
	$(PYTHON) flow/eco/frozen_except.py --cones $(ECO_RESULTS)/eco_cones.txt --swept $(ECO_RESULTS)/eco_swept.txt \
	  --changed $(ECO_RESULTS)/eco_changed.txt --out $(ECO_DIR)/frozen_except.toml
	@diff $(ECO_FROZEN) $(ECO_DIR)/frozen_except.toml > $(ECO_DIR)/frozen_except.diff || \
	  { echo "trellis_core eco: $(ECO_FROZEN) differs from the build's $(ECO_DIR)/frozen_except.toml:"; \
	    cat $(ECO_DIR)/frozen_except.diff; exit 1; }
	$(SIGNOFF) run signoff/trellis_core_eco.toml -j $(ECO_CORES) --out $(ECO_DIR)/signoff $(ECO_SIGNOFF_FLAGS)

# Views of the ECO partition for the top, from the parasitics of its sign-off run
# Each corner has a session of its own. The top's outline was sized from the frozen partition's synthesized area,
# which the abstract carries on. The clock pin is driven as in the base partition's views, with the same settings.
ECO_VIEWS = $(ECO_FLOW)/trellis_core/views
ECO_EXTRACT = $(ECO_DIR)/signoff/parasitics
eco_view = $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
           VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(ECO_VIEWS) VIEW_SPEF=$$(ls $(ECO_EXTRACT)/$(1)_*.spef | head -1)

$(ECO_STAMPS)/views.hash: $(ECO_RESULTS)/6_final.odb FORCE
	@ls $(ECO_EXTRACT)/slow_*.spef $(ECO_EXTRACT)/typ_*.spef $(ECO_EXTRACT)/fast_*.spef > /dev/null || \
	  { echo "trellis_core eco: no sign-off parasitics in $(ECO_EXTRACT), run make eco-signoff first"; exit 1; }
	@$(PYTHON) flow/stamp.py $@ $< $(dir $(ECO_BASE_SYNTH))cell_area.txt $(sort $(wildcard $(ECO_EXTRACT)/*.spef)) \
	  flow/views.tcl flow/abstract.tcl $(VIEW_SETTINGS) $(TRELLIS_SDC)

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.hash
	@echo "== trellis_core eco: views"
	cp $(dir $(ECO_BASE_SYNTH))cell_area.txt $(ECO_RESULTS)/cell_area.txt
	$(call eco_view,slow)
	$(call eco_view,typ)
	$(call eco_view,fast)
	touch $@

$(ECO_VIEWS)/trellis_core.lef: $(ECO_STAMPS)/views.done

eco-views: $(ECO_STAMPS)/views.done

# Split of the gap between the patch step's soft-value slack and sign-off's, by which nets' parasitics change
# A diagnosis, not a check: flow/eco/parasitics_split.tcl times the changed registers in four sessions on the final
# database (its cases are listed there), and flow/eco/parasitics_caps.py compares the capacitances. Run after
# eco-signoff, whose parasitics it reads; PARASITICS_THROUGH names a pin whose worst path is also reported.
PARASITICS_DIR = $(ECO_DIR)/parasitics_split
PARASITICS_CASES = step signoff frozen touched
PARASITICS_THROUGH ?= eco_soft_117/Y
.PHONY: eco-parasitics $(addprefix eco-parasitics-,$(PARASITICS_CASES))
$(addprefix eco-parasitics-,$(PARASITICS_CASES)): eco-parasitics-%:
	@mkdir -p $(PARASITICS_DIR)
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/parasitics_split.tcl RUN_LOG_NAME_STEM=parasitics_$* NUM_CORES=1 \
	  PARASITICS_CASE=$* PARASITICS_DIR=$(PARASITICS_DIR) PARASITICS_THROUGH='$(PARASITICS_THROUGH)' \
	  PARASITICS_ECO_SPEF=$(ECO_DIR)/signoff/parasitics/slow_1p08V_125C.spef > $(PARASITICS_DIR)/$*.log 2>&1 || \
	  { tail -20 $(PARASITICS_DIR)/$*.log; exit 1; }
eco-parasitics: $(addprefix eco-parasitics-,$(PARASITICS_CASES))
	$(PYTHON) flow/eco/parasitics_caps.py --estimate $(ECO_RESULTS)/5_0_touched_nets.spef \
	  --base $(ECO_SPEF) --eco $(ECO_DIR)/signoff/parasitics/slow_1p08V_125C.spef \
	  --touched $(ECO_RESULTS)/5_0_frozen_nets.spef.skip | tee $(PARASITICS_DIR)/caps.txt
	@grep -h '^parasitics:' $(foreach case,$(PARASITICS_CASES),$(PARASITICS_DIR)/$(case).log) | tee $(PARASITICS_DIR)/slack.txt
	@test $$(wc -l < $(PARASITICS_DIR)/slack.txt) -eq $(words $(PARASITICS_CASES))

# Layout picture of the ECO partition, with the cells that the patch added marked
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.odb
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/picture.py RUN_LOG_NAME_STEM=picture PICTURE_DB=$(ECO_RESULTS)/6_final.odb \
	  PICTURE_BASE=$(ECO_RESULTS)/6_0_base.odb PICTURE_PNG=$(CURDIR)/runs/pictures/trellis_core_eco_routed.png

eco: eco-trace eco-signoff
