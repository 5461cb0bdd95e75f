# The project's own checks of the targets that sign-off does not measure.
# Included by the top Makefile after tools/tools.mk and flow/flow.mk.
#
#   make checks                    every check on the current databases (make -k to see them all)
#   make check-slvt                SLVT share of each level and of the whole design
#   make check-outline             outline, layers and the top's channels
#   make checks-bad                every check refuses its bad input
#
# The checks read the latest stage that every level has reached, or the one
# that CHECK_STAGE names; CHECK_STAGE_<level> sets another for one level
# (CHECK_STAGE_tmu_bank=final).

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_BUILD := $(BUILD)/checks
CHECK_STAGES := final route cts place floorplan
stage_ready = $(if $(strip $(foreach level,$(CHECK_LEVELS),$(if $(wildcard $(BUILD)/$(level)/$(1).odb),,$(level)))),,$(1))
CHECK_STAGE ?= $(or $(firstword $(foreach stage,$(CHECK_STAGES),$(call stage_ready,$(stage)))),place)
CHECK_TOP := tmu
CHECK_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
SLVT_LIMIT_PCT := 28
CASES := tests/cases

.PHONY: checks check-slvt check-outline checks-bad

checks: check-slvt check-outline

# A check that cannot find its input fails, and so does a report without a verdict.
need_files = @for file in $(1); do test -f $$file || { echo "FAIL $(2): $$file is missing"; exit 1; }; done
verdicts = grep -E '^(PASS|FAIL)' $(1) || { echo "FAIL $(2): no verdict in $(1)"; false; }

# one check and its report: command, report, name
define judged
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=1; $(call verdicts,$(2),$(3)) || status=1; exit $$status
endef

# stage database of each level
stage_of = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
stage_file = $(BUILD)/$(1)/$(call stage_of,$(1)).$(2)
stage_defs = $(foreach level,$(LEVELS),$(level)=$(call stage_file,$(level),def))

# whole-design checks, every level at one stage
check-slvt check-outline: CHECK_LEVELS = $(LEVELS)

# SLVT share
check-slvt:
	$(call need_files,$(foreach level,$(LEVELS),$(call stage_file,$(level),def)),slvt)
	$(call judged,tclsh $(CHECKS_DIR)/slvt.tcl $(SLVT_LIMIT_PCT) $(CHECK_TOP) $(stage_defs),$(CHECK_BUILD)/slvt.txt,slvt)

# outline, layers and channels
check-outline:
	$(call need_files,$(foreach level,$(LEVELS),$(call stage_file,$(level),def)),outline)
	$(call judged,tclsh $(CHECKS_DIR)/outline.tcl $(CHECK_TOP) $(stage_defs) \
	  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef),$(CHECK_BUILD)/outline.txt,outline)

# Every check must refuse its bad input with a FAIL line, not pass it or stop
# before judging.
refused = @if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(CHECK_BUILD)/bad/$(1).log 2>&1; then \
	  echo "checks-bad: $(1) passed its bad input"; exit 1; fi; \
	  grep -q '^FAIL' $(CHECK_BUILD)/bad/$(1).log || { echo "checks-bad: $(1) stopped before judging"; exit 1; }; \
	  grep '^FAIL' $(CHECK_BUILD)/bad/$(1).log | sed 's/^/checks-bad: $(1) refused: /'

BAD_CHECKS := bad-slvt bad-outline
.PHONY: $(BAD_CHECKS) $(addprefix refuse-,$(BAD_CHECKS))

checks-bad: $(addprefix refuse-,$(BAD_CHECKS))

$(addprefix refuse-,$(BAD_CHECKS)): refuse-%:
	@mkdir -p $(CHECK_BUILD)/bad
	$(call refused,$*)

bad-slvt:
	$(call judged,tclsh $(CHECKS_DIR)/slvt.tcl $(SLVT_LIMIT_PCT) slvt_bad slvt_bad=$(CASES)/slvt_bad.v,$(CHECK_BUILD)/bad/slvt.txt,slvt)

bad-outline:
	$(call judged,tclsh $(CHECKS_DIR)/outline.tcl $(CHECK_TOP) $(CHECK_TOP)=$(CASES)/outline_bad/outline_bad.def \
	  $(CASES)/outline_bad/tmu_bank.lef,$(CHECK_BUILD)/bad/outline.txt,outline)