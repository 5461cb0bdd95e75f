# Metal-only respin: the patched RTL, the change on each level's routed base,
# the finishing stage, GDS and views, and the XOR against the base.
# Included by the top Makefile after tools/tools.mk and flow/flow.mk.
#
#   make respin                every level of the respin, from the base databases
#   make respin-tmu_bank       one level (respin-tmu takes the respin banks)
#   make respin-rtl            the patched RTL and bench under build/respin
#   make respin-handoff        the hand-off views of each respin level, as make handoff gives the base's
#   make respin-checks         the own checks on the respin, with the base's wildcard partition

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RESPIN := $(BUILD)/respin
RESPIN_LEVELS := tmu_bank tmu
ECO_PATCHES := $(ECO_DIR)/tmu_bank.patch $(ECO_DIR)/tmu.patch $(ECO_DIR)/bench.patch
ECO_SCRIPTS := $(ECO_DIR)/start.tcl $(ECO_DIR)/route.tcl
PYTHON_EXE ?= python3
XOR_THREADS ?= 8

.PHONY: respin respin-rtl respin-handoff respin-checks $(foreach level,$(RESPIN_LEVELS),respin-$(level))

respin: $(foreach level,$(RESPIN_LEVELS),respin-$(level))

# RTL and bench in a copy, with every change of the respin applied
respin-rtl: $(RESPIN)/patched $(foreach level,$(RESPIN_LEVELS),$(RESPIN)/$(level).json)

$(RESPIN)/patched: $(wildcard rtl/*.sv tb/*) $(ECO_PATCHES)
	rm -rf $(RESPIN)/rtl $(RESPIN)/tb
	mkdir -p $(RESPIN)
	cp -r rtl tb $(RESPIN)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(RESPIN) < $$patch || exit 1; done
	touch $@

# Each level's design file names the copy's RTL and bench in place of the
# project's, and is made from the level's own so that the two never part.
$(RESPIN)/%.json: designs/%.json $(RESPIN)/patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [sys.argv[2] + "/" + f if f.split("/")[0] in ("rtl", "tb") else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(RESPIN) $@

# one run on a respin level: level, script without .tcl, extra environment, log name
define run_respin
	@test -n "$(PNR)" || { echo "eco.mk: PNR is not set (tools/tools.mk names the place-and-route program)"; exit 1; }
	@mkdir -p $(RESPIN)/$(1)
	LEVEL=$(1) SDC=$(abspath $(SDC_$(1))) BUILD=$(abspath $(RESPIN)/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(LAYOUT_THREADS) EXTRA_SETTINGS=$(abspath $(EXTRA_SETTINGS_$(1))) $(3) \
	$(PNR) -exit -no_init -log $(RESPIN)/$(1)/$(or $(4),$(notdir $(2))).log $(2).tcl
endef

# The change starts from the base's final database, and the flow's own
# finishing stage and GDS merge follow it.
define respin_rules
$(RESPIN)/$(1)/route.odb: $(BUILD)/$(1)/final.odb $(ECO_DIR)/$(1).tcl $(ECO_SCRIPTS) $(STAGE_SETTINGS_$(1)) $(RESPIN_VIEWS_$(1))
	$$(call run_respin,$(1),$(ECO_DIR)/$(1),BASE_DB=$(abspath $(BUILD)/$(1)/final.odb),change)

$(RESPIN)/$(1)/final.odb: $(RESPIN)/$(1)/route.odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/final_report.tcl $(FLOW_DIR)/handoff_spef.tcl
	$$(call run_respin,$(1),$(FLOW_DIR)/finish)
	$$(call extract_spef,$(RESPIN)/$(1),$(RESPIN_MACRO_LEFS_$(1)))
	$$(call run_respin,$(1),$(FLOW_DIR)/final_report)

$(RESPIN)/$(1)/final.gds: $(RESPIN)/$(1)/final.odb $(FLOW_DIR)/gds.py $(RESPIN_GDS_BLOCKS_$(1))
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd design_def=$(abspath $(RESPIN)/$(1)/final.def) -rd design=$(1) \
	  -rd lefs="$(CELL_LEFS) $(RESPIN_MACRO_LEFS_$(1))" -rd cells="$(CELL_GDS)" \
	  -rd blocks="$(abspath $(RESPIN_GDS_BLOCKS_$(1)))" -rd allow_empty='fakeram.*' \
	  -rd output=$(abspath $$@) > $(RESPIN)/$(1)/gds.log 2>&1 || { tail -20 $(RESPIN)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(RESPIN)/$(1)/gds.log

$(RESPIN)/$(1)/xor.txt: $(BUILD)/$(1)/final.gds $(RESPIN)/$(1)/final.gds $(ECO_DIR)/xor.py
	$(PYTHON_EXE) $(ECO_DIR)/xor.py $(BUILD)/$(1)/final.gds $(RESPIN)/$(1)/final.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(1) $(XOR_THREADS) > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	@tail -1 $$@

respin-$(1): $(RESPIN)/$(1)/final.gds $(RESPIN)/$(1)/xor.txt $(RESPIN)/$(1)/synth.v $(RESPIN)/$(1).json $(RESPIN_OUTPUTS_$(1))
endef

# views of a respin level, as the base's are made: the bank's for the respin
# top, and the top's own for the chip
define respin_view_rules
$(RESPIN)/$(1)/$(1).lef $(RESPIN)/$(1)/$(1)_slow.lib &: $(RESPIN)/$(1)/final.odb $(BUILD)/$(1)/views.sdc
	$$(call run_respin,$(1),$(FLOW_DIR)/abstract,STAGE=final CORNERS=slow SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_slow)

$(RESPIN)/$(1)/$(1)_typical.lib: $(RESPIN)/$(1)/final.odb $(BUILD)/$(1)/views.sdc
	$$(call run_respin,$(1),$(FLOW_DIR)/abstract,STAGE=final CORNERS=typical SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_typical)

$(RESPIN)/$(1)/$(1)_fast.lib: $(RESPIN)/$(1)/final.odb $(BUILD)/$(1)/views.sdc
	$$(call run_respin,$(1),$(FLOW_DIR)/abstract,STAGE=final CORNERS=fast SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_fast)

$(RESPIN)/$(1)/handoff.spef: $(RESPIN)/$(1)/final.odb $(FLOW_DIR)/handoff_spef.tcl
	$$(call extract_spef,$(RESPIN)/$(1),$(RESPIN_MACRO_LEFS_$(1)))

$(call HANDOFF_SDCS,$(RESPIN)/$(1)): $(RESPIN)/$(1)/handoff_%.sdc: $(RESPIN)/$(1)/final.odb \
  constraints/$(1)_$$$$(call handoff_mode,$$$$*).sdc $(FLOW_DIR)/handoff_sdc.tcl
	$$(call run_respin,$(1),$(FLOW_DIR)/handoff_sdc,MODE=$$(call handoff_mode,$$*) CORNERS=$$(call handoff_corner,$$*) \
	  SDC=$$(abspath constraints/$(1)_$$(call handoff_mode,$$*).sdc) OUTPUT=$$(abspath $$@),handoff_sdc_$$*)
endef

RESPIN_BANK_VIEWS := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(RESPIN)/tmu_bank/tmu_bank$(view))
RESPIN_OUTPUTS_tmu_bank := $(RESPIN_BANK_VIEWS)
RESPIN_MACRO_LEFS_tmu_bank = $(MACRO_LEFS_tmu_bank)

$(eval $(call respin_rules,tmu_bank))
$(eval $(call respin_view_rules,tmu_bank))

# The respin top takes the respin banks' views and GDS, and the base's
# wildcard partition, which the respin leaves as it is.
RESPIN_WILD_VIEWS := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(RESPIN)/tmu_wild/tmu_wild$(view))
RESPIN_VIEWS_tmu := $(RESPIN_BANK_VIEWS) $(RESPIN_WILD_VIEWS)
RESPIN_MACRO_LEFS_tmu = $(abspath $(RESPIN)/tmu_bank/tmu_bank.lef $(RESPIN)/tmu_wild/tmu_wild.lef)
RESPIN_GDS_BLOCKS_tmu = $(RESPIN)/tmu_bank/final.gds $(BUILD)/tmu_wild/final.gds

$(RESPIN_WILD_VIEWS): $(RESPIN)/tmu_wild/%: $(BUILD)/tmu_wild/%
	mkdir -p $(@D)
	cp $< $@

$(eval $(call respin_rules,tmu))
$(eval $(call respin_view_rules,tmu))

# Hand-off views of the respin, under build/handoff/LEVEL/respin, as the base's.
# The wildcard partition is not changed by the respin, so its folder holds
# copies of the base's files.
respin-handoff: respin $(foreach level,$(RESPIN_LEVELS),$(call HANDOFF_VIEWS,$(RESPIN)/$(level),$(level)) \
  $(call HANDOFF_SDCS,$(RESPIN)/$(level)) $(RESPIN)/$(level)/handoff.spef) handoff-tmu_wild
	for level in $(RESPIN_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level/respin && \
	  for file in $(HANDOFF_LAYOUT); do cp $(RESPIN)/$$level/final.$$file $(HANDOFF_DIR)/$$level/respin/$$level.$$file || exit 1; done && \
	  cp $(RESPIN)/$$level/handoff.spef $(HANDOFF_DIR)/$$level/respin/$$level.spef && \
	  for view in .lef _slow.lib _typical.lib _fast.lib; do cp $(RESPIN)/$$level/$$level$$view $(HANDOFF_DIR)/$$level/respin/ || exit 1; done && \
	  for sdc in $(notdir $(call HANDOFF_SDCS,.)); do cp $(RESPIN)/$$level/$$sdc $(HANDOFF_DIR)/$$level/respin/$${level}_$${sdc#handoff_} || exit 1; done; \
	done
	mkdir -p $(HANDOFF_DIR)/tmu_wild/respin
	cp $(HANDOFF_DIR)/tmu_wild/tmu_wild.* $(HANDOFF_DIR)/tmu_wild/tmu_wild_* $(HANDOFF_DIR)/tmu_wild/respin/

# The own checks read every level's final files under one build folder, so the
# base's wildcard partition is linked in beside its views.
RESPIN_WILD_FINAL := final.odb final.def final.v final.spef final.figures final.gds synth.v

respin-checks: respin $(RESPIN_WILD_VIEWS)
	for file in $(RESPIN_WILD_FINAL); do ln -sfn $(abspath $(BUILD)/tmu_wild/$$file) $(RESPIN)/tmu_wild/$$file || exit 1; done
	$(MAKE) -k checks CHECK_STAGE=final BUILD=$(RESPIN)
