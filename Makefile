# Sokoto-TMU build: models, synthesis, layout, sign-off and CI

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tmu_bank tmu_wild tmu
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

# hand-off files, here since the respin's rules name them too
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LAYOUT := gds odb def v
HANDOFF_VIEWS = $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(1)/$(2)$(view))

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
-include model/murphi/murphi.mk

.PHONY: help synth-all bench sim-% early early-% ci ci-bench ci-bench-% ci-flow ci-early ci-grade signoff record handoff \
  $(foreach level,$(LEVELS),handoff-$(level))

help:
	@echo "make model              ordering models (Murphi), outside CI"
	@echo "make synth LEVEL=NAME   synthesis of one level (tmu_bank, tmu_wild, tmu)"
	@echo "make place-NAME         floorplan and placement of one level"
	@echo "make gds-NAME           clock tree, routing, fill and GDS of a partition"
	@echo "make equiv LEVEL=NAME   equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-place LEVEL=NAME  equivalence of the placed netlist with the RTL"
	@echo "make check-floorplan    floorplan and scan targets on every placed level"
	@echo "make early              early sign-off of every level"
	@echo "make checks             own checks of the targets that sign-off does not measure"
	@echo "make ci                 what CI runs"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of every level"
	@echo "make respin             the metal-only respin of the bank and the top, and its XOR with the base"
	@echo "make signoff            every level to GDS, the whole sign-off of each, and the own checks"
	@echo "make record             whole sign-off runs that renew runs/signoff.csv from the current build"

synth-all: $(foreach level,$(LEVELS),build/$(level)/synth.v)

# early sign-off: the bank on its placed layout, the others on their netlists
EARLY_INPUT_tmu_bank = build/tmu_bank/place.def
EARLY_INPUT_tmu_wild = build/tmu_wild/synth.v
EARLY_INPUT_tmu = build/tmu/synth.v
EARLY_INPUT_tmu_bank_1g = build/1g/tmu_bank/place.def

early: $(foreach level,$(LEVELS),early-$(level))

# placement writes its DEF beside the database
build/tmu_bank/place.def: build/tmu_bank/place.odb ;
build/1g/tmu_bank/place.def: build/1g/tmu_bank/place.odb ;

early-%: $$(EARLY_INPUT_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $< --out build/ci/$*.early > build/ci/$*.early.log 2>&1 \
		|| { tail -40 build/ci/$*.early.log; exit 1; }
	@tail -3 build/ci/$*.early.log

# CI: bench, coverage and mutants by sign-off on every level; the bank through placement,
# its floorplan check and the equivalence of its placed netlist with the RTL; early
# sign-off on every level; the 1 GHz grade's bank through placement and its early sign-off
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-bench ci-flow ci-early ci-grade

ci-bench: $(foreach level,$(LEVELS),ci-bench-$(level))

ci-bench-%:
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/$* > build/ci/$*.log 2>&1 \
		|| { tail -60 build/ci/$*.log; exit 1; }
	@tail -3 build/ci/$*.log

ci-flow: build/tmu_bank/check.txt check-floorplan-bad checks-bad
	$(MAKE) equiv-place LEVEL=tmu_bank
	$(MAKE) equiv-place-bad

ci-early: synth-all build/tmu_bank/place.def
	@mkdir -p build/ci
	$(MAKE) early

ci-grade: build/tmu_bank/place.def
	@mkdir -p build/ci
	$(MAKE) GRADE=$(SIGNOFF_GRADE) place-tmu_bank build/$(SIGNOFF_GRADE)/tmu_bank.json
	$(MAKE) early-tmu_bank_$(SIGNOFF_GRADE)

# hand-off views of every level, under build/handoff/LEVEL: the layout and its
# routed database, netlist, parasitics extracted as sign-off extracts them,
# abstract, timing views at three corners and the constraints of each mode
handoff: $(foreach level,$(LEVELS),handoff-$(level) $(if $(GRADE),$(BUILD)/$(level).json))

define handoff_rule
handoff-$(1): $(foreach file,$(HANDOFF_LAYOUT),$(BUILD)/$(1)/final.$(file)) $(call HANDOFF_VIEWS,$(BUILD)/$(1),$(1)) \
  $(call HANDOFF_SDCS,$(BUILD)/$(1)) $(BUILD)/$(1)/handoff.spef
	mkdir -p $(HANDOFF_DIR)/$(1)
	for file in $(HANDOFF_LAYOUT); do cp $(BUILD)/$(1)/final.$$$$file $(HANDOFF_DIR)/$(1)/$(1).$$$$file || exit 1; done
	cp $(BUILD)/$(1)/handoff.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(call HANDOFF_VIEWS,$(BUILD)/$(1),$(1)) $(HANDOFF_DIR)/$(1)/
	for sdc in $(notdir $(call HANDOFF_SDCS,$(BUILD)/$(1))); do cp $(BUILD)/$(1)/$$$$sdc $(HANDOFF_DIR)/$(1)/$(1)_$$$${sdc#handoff_} || exit 1; done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# DEF and netlist are written with the database
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# Every level from a clean checkout to GDS and its hand-off views, and the respin
# from the base's databases, then the release sign-off of each configuration, one
# run at a time and the partitions first, since a top's check of its levels reads
# their runs. The own checks of both revisions, the hand-off timing and the
# flow's port slacks against sign-off's follow.
# Each step's verdict and wall time go to build/signoff-steps.txt. Outside CI.
SIGNOFF_CONFIGS := $(LEVELS) tmu_bank_respin tmu_respin
SIGNOFF_GRADE := 1g
GRADE_CONFIGS := $(addsuffix _$(SIGNOFF_GRADE),$(LEVELS))
SIGNOFF_FLAGS ?= --release
SIGNOFF_STEPS := build/signoff-steps.txt

# one step: name, command, log, and 'counts' where the step's verdicts are
# PASS and FAIL lines rather than a last line of its own
timed_step = start=$$(date +%s); $(2) > $(3) 2>&1; rc=$$?; \
  if [ "$(4)" = counts ]; then summary="$$(grep -c '^PASS' $(3)) PASS, $$(grep -c '^FAIL' $(3)) FAIL"; \
  else summary="$$(tail -1 $(3))"; fi; \
  printf '%-16s %6d s  exit %d  %s\n' $(1) $$(( $$(date +%s) - start )) $$rc "$$summary" | tee -a $(SIGNOFF_STEPS); \
  test $$rc -eq 0 || status=1

# Whole runs of each configuration on the current build that renew
# runs/signoff.csv, which a release run compares its figures with. Sign-off
# writes no record in a release run, so these come first and are committed.
record:
	@mkdir -p build
	@for level in $(SIGNOFF_CONFIGS) $(GRADE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record > build/record-$$level.log 2>&1 \
	    || { tail -20 build/record-$$level.log; exit 1; }; \
	  tail -1 build/record-$$level.log; \
	done

signoff:
	@mkdir -p build && rm -f $(SIGNOFF_STEPS)
	@status=0; \
	$(call timed_step,build,$(MAKE) handoff respin-handoff,build/signoff-build.log); \
	$(call timed_step,build-$(SIGNOFF_GRADE),$(MAKE) GRADE=$(SIGNOFF_GRADE) handoff,build/signoff-build-$(SIGNOFF_GRADE).log); \
	for level in $(SIGNOFF_CONFIGS) $(GRADE_CONFIGS); do \
	  $(call timed_step,$$level,$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS),build/signoff-$$level.log); \
	done; \
	$(call timed_step,checks,$(MAKE) -k checks CHECK_STAGE=final,build/signoff-checks.log,counts); \
	$(call timed_step,respin-checks,$(MAKE) -k respin-checks,build/signoff-respin-checks.log,counts); \
	$(call timed_step,checks-$(SIGNOFF_GRADE),$(MAKE) -k GRADE=$(SIGNOFF_GRADE) checks CHECK_STAGE=final,build/signoff-checks-$(SIGNOFF_GRADE).log,counts); \
	$(call timed_step,check-handoff,$(MAKE) -k check-handoff,build/signoff-handoff.log,counts); \
	$(call timed_step,check-handoff-$(SIGNOFF_GRADE),$(MAKE) -k GRADE=$(SIGNOFF_GRADE) check-handoff,build/signoff-handoff-$(SIGNOFF_GRADE).log,counts); \
	$(call timed_step,port-slack,$(MAKE) port-slack,build/signoff-port-slack.log); \
	$(call timed_step,port-slack-$(SIGNOFF_GRADE),$(MAKE) GRADE=$(SIGNOFF_GRADE) port-slack,build/signoff-port-slack-$(SIGNOFF_GRADE).log); \
	exit $$status
