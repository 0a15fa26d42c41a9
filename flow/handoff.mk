# Hand-off views of both levels and both revisions

ifeq ($(ECO_TOP_RESULTS),)
$(error flow/handoff.mk reads the rounding revision's folders, so it must be included after flow/eco/eco_top.mk)
endif

HANDOFF ?= build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = trellis_core edge_eq
HANDOFF_REVISIONS = base eco
SIGNOFF_OUT ?= build/signoff

# Inputs of each revision and level: final database, netlist and GDS, and the sign-off run that judged them
# The rounding revision merges the ECO partition, and its top has its own final files, which differ from the
# truncating top's in the metal option alone.
handoff_final.base.trellis_core = $(CLOSURE)/6_final
handoff_final.base.edge_eq = $(TOP_CLOSURE)/6_final
handoff_final.eco.trellis_core = $(ECO_RESULTS)/6_final
handoff_final.eco.edge_eq = $(ECO_TOP_RESULTS)/6_final
handoff_gds.base.trellis_core = $(CLOSURE)/6_final.gds
handoff_gds.base.edge_eq = $(TOP_CLOSURE)/6_final.gds
handoff_gds.eco.trellis_core = $(ECO_RESULTS)/6_final.gds
handoff_gds.eco.edge_eq = $(ECO_TOP_RESULTS)/6_final.gds
handoff_signoff.base.trellis_core = $(SIGNOFF_OUT)/trellis_core
handoff_signoff.base.edge_eq = $(SIGNOFF_OUT)/edge_eq
handoff_signoff.eco.trellis_core = $(ECO_DIR)/signoff
handoff_signoff.eco.edge_eq = $(ECO_TOP_SIGNOFF)

# The rounding revision's masks are compared with the truncating revision's top GDS
handoff_masks_from.eco = base

# One OpenROAD session on one level
# $(1) revision, $(2) level, $(3) script, $(4) log, $(5) further settings
handoff_session = PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_REVISION=$(1) HANDOFF_LEVEL=$(2) \
  HANDOFF_DB=$(abspath $(handoff_final.$(1).$(2))).odb HANDOFF_SPEF=$(abspath $(handoff_signoff.$(1).$(2)))/parasitics \
  HANDOFF_PARTITION=$(HANDOFF_DIR)/$(1)/trellis_core \
  $(5) \
  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/flow/$(3).tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)

# Stop unless the sign-off run in $(2) judged exactly the file $(1) as its $(3) (odb or gds)
# Its report lists a [frozen] start and the partition's GDS among the inputs too, so the digest is matched against the
# run's own odb or gds entry alone.
handoff_signed = $(PYTHON) flow/signed_input.py --signoff $(2) --role $(3) $(1)

# The same for a level's GDS
handoff_signed_gds = $(call handoff_signed,$(handoff_gds.$(1).$(2)),$(handoff_signoff.$(1).$(2)),gds)

HANDOFF_SCRIPTS = flow/handoff_timing.tcl flow/handoff.tcl flow/abstract.tcl flow/write_sdc.tcl flow/check_sdc.tcl $(VIEW_SETTINGS)

# $(1) revision, $(2) level
define handoff_level
$(HANDOFF)/$(1)/logs/$(2).signed: $(handoff_signoff.$(1).$(2))/report.json
	@echo "== handoff: $(1) $(2), sign-off inputs"
	@mkdir -p $$(dir $$@)
	@$(call handoff_signed,$(handoff_final.$(1).$(2)).odb,$(handoff_signoff.$(1).$(2)),odb)
	@$(call handoff_signed_gds,$(1),$(2))
	@sed -n 's/^ *"verdict": *"\([A-Z]*\)".*/\1/p' $(handoff_signoff.$(1).$(2))/report.json | head -1 > $$@
	@echo "handoff: $(1) $(2) as signed off in $(handoff_signoff.$(1).$(2)), verdict $$$$(cat $$@)"

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF)/$(1)/logs/$(2).signed
	@mkdir -p $$(dir $$@)
	cp $(handoff_gds.$(1).$(2)) $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF)/$(1)/logs/$(2).signed
	@mkdir -p $$(dir $$@)
	cp $(handoff_final.$(1).$(2)).v $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF)/$(1)/logs/$(2).signed
	@mkdir -p $$(dir $$@)
	test $$$$(ls $(handoff_signoff.$(1).$(2))/parasitics/$$*_*.spef | wc -l) -eq 1
	cp $(handoff_signoff.$(1).$(2))/parasitics/$$*_*.spef $$@

# Timing view of one corner, from its own session; the slow one also writes the abstract
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF)/$(1)/logs/$(2).signed $(HANDOFF_SCRIPTS) \
  $(if $(filter edge_eq,$(2)),$(HANDOFF)/$(1)/trellis_core/trellis_core_%.lib)
	@echo "== handoff: $(1) $(2), $$* timing view"
	@$(call handoff_session,$(1),$(2),handoff,$(HANDOFF)/$(1)/logs/$(2)_$$*.log,\
	  HANDOFF_CORNERS=$$* HANDOFF_DIR=$$(abspath $$(dir $$@)))
	@grep "^handoff: wrote" $(HANDOFF)/$(1)/logs/$(2)_$$*.log

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF)/$(1)/$(2)/$(2)_slow.lib
	test -s $$@

# Spare cells of the level, listed by the slow session, which fails on a database without spares
$(HANDOFF)/$(1)/$(2)/$(2)_spares.csv: $(HANDOFF)/$(1)/$(2)/$(2)_slow.lib
	test $$$$(wc -l < $$@) -gt 1

# Constraints of one mode, written out and then read back in a fresh session
# Only constraints whose every slack agrees with the original ones are handed off.
$(HANDOFF)/$(1)/logs/$(2)_%.sdc: $(HANDOFF)/$(1)/logs/$(2).signed $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc) \
  $(if $(filter edge_eq,$(2)),$(addprefix $(HANDOFF)/$(1)/trellis_core/trellis_core_,$(HANDOFF_CORNERS:=.lib)))
	@echo "== handoff: $(1) $(2), $$* constraints"
	@$(call handoff_session,$(1),$(2),write_sdc,$(HANDOFF)/$(1)/logs/$(2)_$$*_write.log,\
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$* HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_SLACKS=$$(abspath $$(basename $$@)).slacks)
	@grep "^handoff: .* budgets from" $(HANDOFF)/$(1)/logs/$(2)_$$*_write.log

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF)/$(1)/logs/$(2)_%.sdc
	@echo "== handoff: $(1) $(2), $$* constraints read back"
	@mkdir -p $$(dir $$@)
	@$(call handoff_session,$(1),$(2),check_sdc,$(HANDOFF)/$(1)/logs/$(2)_$$*_check.log,\
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$* HANDOFF_SDC=$$(abspath $$<) \
	  HANDOFF_SLACKS=$$(abspath $$(basename $$<)).slacks)
	@grep "^handoff: \(PASS\|FAIL\|.* setup\)" $(HANDOFF)/$(1)/logs/$(2)_$$*_check.log
	cp $$< $$@

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/logs/$(2)_$(mode).sdc)

HANDOFF_FILES.$(1) += $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .lef _spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
endef

# Recursion slack of one revision, timed on the layout and parasitics of its partition's sign-off run
# $(1) revision
define handoff_note
$(HANDOFF)/$(1)/recursion_slack.txt: $(HANDOFF)/$(1)/logs/trellis_core.signed flow/handoff_timing.tcl \
  flow/loop_slack.tcl
	@echo "== handoff: $(1), recursion slack"
	@$(call handoff_session,$(1),trellis_core,loop_slack,$(HANDOFF)/$(1)/logs/recursion_slack.log,\
	  HANDOFF_CORNERS=slow HANDOFF_DB=$(abspath $(handoff_signoff.$(1).trellis_core))/layout/final.odb \
	  HANDOFF_SIGNOFF=$(patsubst $(CURDIR)/%,%,$(abspath $(handoff_signoff.$(1).trellis_core))) \
	  HANDOFF_NOTE=$$(abspath $$@))
	@cat $$@

# Checksums of every file handed off
$(HANDOFF)/$(1)/SHA256SUMS: $$(HANDOFF_FILES.$(1)) $(HANDOFF)/$(1)/recursion_slack.txt \
  $(if $(handoff_masks_from.$(1)),$(HANDOFF)/$(1)/changed_masks.txt)
	cd $(HANDOFF)/$(1) && sha256sum $$(patsubst $(HANDOFF)/$(1)/%,%,$$^) > SHA256SUMS

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
	@ls -l $(HANDOFF)/$(1) $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_LEVELS))
endef

# Masks that the rounding revision's metal option changes, against the truncating revision's top GDS
# The option may touch Metal1, Via1 and Metal2 alone, so any other changed layer, or a cell below the top that
# differs, stops the hand-off. Each GDS merges its own partition, which the comparison sets aside.
HANDOFF_OPTION_MASKS = Metal1.drawing Via1.drawing Metal2.drawing

# $(1) revision
define handoff_masks
$(HANDOFF)/$(1)/changed_masks.txt: $(HANDOFF)/$(1)/edge_eq/edge_eq.gds tests/release/mask_diff.py \
  $(handoff_gds.$(handoff_masks_from.$(1)).edge_eq)
	@echo "== handoff: $(1), masks changed from the $(handoff_masks_from.$(1)) revision"
	@$(PYTHON) tests/release/mask_diff.py $(handoff_gds.$(handoff_masks_from.$(1)).edge_eq) $$< --merged trellis_core \
	  --allow $(HANDOFF_OPTION_MASKS) --same-cells --list $$@.new > $(HANDOFF)/$(1)/logs/changed_masks.log 2>&1 || \
	  { tail -20 $(HANDOFF)/$(1)/logs/changed_masks.log; rm -f $$@.new; exit 1; }
	@grep "^masks: \(changed layers\|cells that differ\|PASS\)" $(HANDOFF)/$(1)/logs/changed_masks.log
	mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_note,$(revision))))
$(eval $(call handoff_masks,eco))

# Each sign-off report must exist before the hand-off, which builds nothing
HANDOFF_SIGNOFFS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(handoff_signoff.$(revision).$(level))))
$(addsuffix /report.json,$(sort $(HANDOFF_SIGNOFFS))):
	@echo "handoff: no sign-off report $@; run the sign-off of that revision first"
	@exit 1

# Release 1.4 delivers its two revisions
.PHONY: handoff
handoff: handoff-base handoff-eco
