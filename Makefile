# Sokoto-TMU build: models, synthesis, layout, sign-off and CI

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tmu_bank tmu_wild tmu
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
-include model/murphi/murphi.mk

.PHONY: help synth-all bench sim-% early early-% ci ci-bench ci-bench-% ci-flow ci-early signoff handoff handoff-%

help:
	@echo "make model              ordering models (Murphi), outside CI"
	@echo "make synth LEVEL=NAME   synthesis of one level (tmu_bank, tmu_wild, tmu)"
	@echo "make place-NAME         floorplan and placement of one level"
	@echo "make gds-NAME           clock tree, routing, fill and GDS of a partition"
	@echo "make equiv LEVEL=NAME   equivalence of the synthesized netlist with the RTL"
	@echo "make check-floorplan    floorplan and scan targets on every placed level"
	@echo "make early              early sign-off of every level"
	@echo "make checks             own checks of the targets that sign-off does not measure"
	@echo "make ci                 what CI runs"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of every level"
	@echo "make respin             the metal-only respin of the bank and the top, and its XOR with the base"
	@echo "make signoff            every level to GDS, the whole sign-off of each, and the own checks"

synth-all: $(foreach level,$(LEVELS),build/$(level)/synth.v)

# early sign-off: the bank on its placed layout, the others on their netlists
EARLY_INPUT_tmu_bank = build/tmu_bank/place.def
EARLY_INPUT_tmu_wild = build/tmu_wild/synth.v
EARLY_INPUT_tmu = build/tmu/synth.v

early: $(foreach level,$(LEVELS),early-$(level))

# placement writes its DEF beside the database
build/tmu_bank/place.def: build/tmu_bank/place.odb ;

early-%: $$(EARLY_INPUT_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $< --out build/ci/$*.early > build/ci/$*.early.log 2>&1 \
		|| { tail -40 build/ci/$*.early.log; exit 1; }
	@tail -3 build/ci/$*.early.log

# CI: bench, coverage and mutants by sign-off on every level; the bank through placement,
# its floorplan check and its equivalence; early sign-off on every level
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-bench ci-flow ci-early

ci-bench: $(foreach level,$(LEVELS),ci-bench-$(level))

ci-bench-%:
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/$* > build/ci/$*.log 2>&1 \
		|| { tail -60 build/ci/$*.log; exit 1; }
	@tail -3 build/ci/$*.log

ci-flow: build/tmu_bank/check.txt check-floorplan-bad checks-bad
	$(MAKE) equiv LEVEL=tmu_bank

ci-early: synth-all build/tmu_bank/place.def
	@mkdir -p build/ci
	$(MAKE) early

# hand-off views of every level, under build/handoff/LEVEL
HANDOFF_DIR := build/handoff

handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-%: build/$$*/final.gds build/$$*/$$*.lef build/$$*/$$*_slow.lib build/$$*/$$*_typical.lib build/$$*/$$*_fast.lib
	mkdir -p $(HANDOFF_DIR)/$*
	cp build/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp build/$*/final.v $(HANDOFF_DIR)/$*/$*.v
	cp build/$*/final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp build/$*/$*.lef build/$*/$*_slow.lib build/$*/$*_typical.lib build/$*/$*_fast.lib $(HANDOFF_DIR)/$*/
	cp constraints/$*_func.sdc constraints/$*_shift.sdc $(HANDOFF_DIR)/$*/

# Every level from a clean checkout to GDS, and the respin from the base's databases,
# then the whole sign-off of each, one run at a time and the partitions first, since
# a top's check of its levels reads their runs. The own checks follow on the base's
# final databases. Outside CI.
SIGNOFF_CONFIGS := $(LEVELS) tmu_bank_respin tmu_respin

signoff: handoff respin-handoff
	@status=0; for level in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) > build/signoff-$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff-$$level.log; \
	done; \
	$(MAKE) -k checks CHECK_STAGE=final || status=1; \
	exit $$status
