# Layout stages of each level, included by the top Makefile after tools/tools.mk,
# which names the place-and-route program in PNR.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Speed grade: empty for the 937.5 MHz base, 1g for the 1 GHz grade. A grade
# builds under a folder of its own from the base's netlists, with each level's
# outline taken from the base's floorplan, and its constraints from the same
# files, which read the grade's period from constraints/grades.tcl.
GRADE ?=
SYNTH_BUILD := build
ifeq ($(GRADE),)
BUILD ?= build
export TMU_GRADE :=
else
BUILD := build/$(GRADE)
export TMU_GRADE := $(GRADE)
endif
GRADES_TCL := constraints/grades.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
LEVELS := tmu_bank tmu_wild tmu
PARTITIONS := tmu_bank tmu_wild

# inputs by level
NETLIST_tmu_bank ?= $(SYNTH_BUILD)/tmu_bank/synth.v
NETLIST_tmu_wild ?= $(SYNTH_BUILD)/tmu_wild/synth.v
NETLIST_tmu ?= $(SYNTH_BUILD)/tmu/synth.v
SDC_tmu_bank ?= constraints/tmu_bank_func.sdc
SDC_tmu_wild ?= constraints/tmu_wild_func.sdc
SDC_tmu ?= constraints/tmu_func.sdc
ABSTRACT_STAGE ?= final
GRADE_SETTINGS := $(if $(GRADE),$(FLOW_DIR)/grade_$(GRADE).tcl)
EXTRA_SETTINGS_tmu_bank ?= $(GRADE_SETTINGS)
EXTRA_SETTINGS_tmu_wild ?= $(GRADE_SETTINGS)
EXTRA_SETTINGS_tmu ?= $(GRADE_SETTINGS)

# a grade's outline is the base's: its floorplan reads the base's die
OUTLINE_OF = $(if $(GRADE),$(SYNTH_BUILD)/$(1)/floorplan.def)
ifneq ($(GRADE),)
$(SYNTH_BUILD)/%/floorplan.def:
	$(MAKE) GRADE= floorplan-$*

# the grade's design files, which sign-off's bench runs at the grade's period
$(BUILD)/%.json: designs/%.json $(GRADES_TCL) $(FLOW_DIR)/grade_design.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/grade_design.py $< $(GRADES_TCL) $@
endif

# Stages after placement follow their own script and the level's settings;
# make -o with an earlier stage's database restarts from the one after it.
STAGE_SETTINGS_tmu_bank = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/tmu_bank.tcl $(EXTRA_SETTINGS_tmu_bank)
STAGE_SETTINGS_tmu_wild = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/tmu_wild.tcl $(EXTRA_SETTINGS_tmu_wild)
STAGE_SETTINGS_tmu = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/tmu.tcl $(EXTRA_SETTINGS_tmu)

LAYOUT_VIEWER ?= openroad
KLAYOUT ?= klayout
FLOW_SCRIPTS := $(addprefix $(FLOW_DIR)/,common.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl \
  place.tcl spares.tcl scan_stitch.tcl)

# one run: level, stage script, extra environment, and the log's name if not the script's
define run_layout
	@test -n "$(PNR)" || { echo "flow.mk: PNR is not set (tools/tools.mk names the place-and-route program)"; exit 1; }
	@mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) NETLIST=$(abspath $(NETLIST_$(1))) SDC=$(abspath $(SDC_$(1))) \
	BUILD=$(abspath $(BUILD)/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	EXTRA_SETTINGS=$(abspath $(EXTRA_SETTINGS_$(1))) $(3) \
	$(PNR) -exit -no_init -log $(BUILD)/$(1)/$(or $(4),$(2)).log $(FLOW_DIR)/$(2).tcl
endef

define level_rules
$(BUILD)/$(1)/floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(GRADES_TCL) $(FLOW_SCRIPTS) $(FLOW_DIR)/$(1).tcl \
  $(EXTRA_SETTINGS_$(1)) $(call OUTLINE_OF,$(1)) $(2)
	$$(call run_layout,$(1),floorplan,$(if $(GRADE),OUTLINE_FROM=$(abspath $(call OUTLINE_OF,$(1)))))
	$(if $(GRADE),python3 $(FLOW_DIR)/same_outline.py $(call OUTLINE_OF,$(1)) $(BUILD)/$(1)/floorplan.def \
	  > $(BUILD)/$(1)/outline.txt || { cat $(BUILD)/$(1)/outline.txt; rm -f $$@; exit 1; })

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/floorplan.odb
	$$(call run_layout,$(1),place)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_leaves.tcl $(STAGE_SETTINGS_$(1))
	$$(call run_layout,$(1),cts)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/cts.odb $(FLOW_DIR)/grt.tcl $(STAGE_SETTINGS_$(1))
	$$(call run_layout,$(1),grt)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/grt.odb $(FLOW_DIR)/route.tcl $(STAGE_SETTINGS_$(1))
	$$(call run_layout,$(1),route)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/final_report.tcl \
  $(FLOW_DIR)/handoff_spef.tcl $(STAGE_SETTINGS_$(1))
	$$(call run_layout,$(1),finish)
	$$(call run_layout,$(1),eco)
	$$(call extract_spef,$(BUILD)/$(1),$(MACRO_LEFS_$(1)))
	$$(call run_layout,$(1),final_report)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(FLOW_DIR)/gds.py $(GDS_BLOCKS_$(1))
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd design_def=$(abspath $(BUILD)/$(1)/final.def) -rd design=$(1) \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS_$(1))" -rd cells="$(CELL_GDS)" \
	  -rd blocks="$(abspath $(GDS_BLOCKS_$(1)))" -rd allow_empty='fakeram.*' \
	  -rd output=$(abspath $$@) > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/check.txt: $(BUILD)/$(1)/place.odb $(FLOW_DIR)/check_floorplan.tcl
	$$(call run_layout,$(1),check_floorplan,DESIGN_DEF=$(abspath $(BUILD)/$(1)/place.def) REPORT=$(abspath $$@))

# pictures for the run records, drawn by the open GUI build without a screen
$(BUILD)/$(1)/place.png $(BUILD)/$(1)/cts.png $(BUILD)/$(1)/final.png: $(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb $(FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DEF=$(abspath $(BUILD)/$(1)/$$*.def) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE=$(abspath $$@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	$(LAYOUT_VIEWER) -exit -no_init -no_splash $(FLOW_DIR)/image.tcl > $(BUILD)/$(1)/image.log 2>&1

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) check-floorplan-$(1) image-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
check-floorplan-$(1): $(BUILD)/$(1)/check.txt
image-$(1): $(BUILD)/$(1)/place.png
endef

# cell views for the GDS, and the partitions' own layouts at the top
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_tmu = $(BUILD)/tmu_bank/final.gds $(BUILD)/tmu_wild/final.gds

# macros drawn in the pictures and streamed, and microns a pixel
MACRO_LEFS_tmu_bank = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEFS_tmu_wild = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
MACRO_LEFS_tmu = $(abspath $(BUILD)/tmu_bank/tmu_bank.lef $(BUILD)/tmu_wild/tmu_wild.lef)
IMAGE_RESOLUTION_tmu_bank = 0.16
IMAGE_RESOLUTION_tmu_wild = 0.2
IMAGE_RESOLUTION_tmu = 0.25

# hand-off parasitics of a level's final DEF by the open extractor: folder, macro LEFs
EXTRACTOR ?= openroad
define extract_spef
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(2))" DESIGN_DEF=$(abspath $(1))/final.def \
	  OUTPUT=$(abspath $(1))/handoff.spef $(EXTRACTOR) -exit -no_init -no_splash $(FLOW_DIR)/handoff_spef.tcl \
	  > $(1)/handoff_spef.log 2>&1 || { tail -20 $(1)/handoff_spef.log; rm -f $(1)/handoff.spef; exit 1; }
endef

# hand-off constraints, one file for each mode and corner: handoff_MODE_CORNER.sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff_$(mode)_$(corner).sdc))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# timing and abstract views of a level, one corner a session: the partitions'
# for the top, and the top's own for the chip; and the hand-off constraints of
# each mode, written from the final layout
define view_rules
$(BUILD)/$(1)/views.sdc: $(SDC_$(1)) $(GRADES_TCL)
	mkdir -p $$(@D)
	sed -e '/set_driving_cell/d' $$< > $$@
	cp $(GRADES_TCL) $$(@D)/

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib &: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(BUILD)/$(1)/views.sdc
	$$(call run_layout,$(1),abstract,STAGE=$(ABSTRACT_STAGE) CORNERS=slow SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_slow)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(BUILD)/$(1)/views.sdc
	$$(call run_layout,$(1),abstract,STAGE=$(ABSTRACT_STAGE) CORNERS=typical SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_typical)

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(BUILD)/$(1)/views.sdc
	$$(call run_layout,$(1),abstract,STAGE=$(ABSTRACT_STAGE) CORNERS=fast SDC=$(abspath $(BUILD)/$(1)/views.sdc),abstract_fast)

$(BUILD)/$(1)/handoff.spef: $(BUILD)/$(1)/final.odb $(FLOW_DIR)/handoff_spef.tcl
	$$(call extract_spef,$(BUILD)/$(1),$(MACRO_LEFS_$(1)))

$(call HANDOFF_SDCS,$(BUILD)/$(1)): $(BUILD)/$(1)/handoff_%.sdc: $(BUILD)/$(1)/final.odb \
  constraints/$(1)_$$$$(call handoff_mode,$$$$*).sdc $(GRADES_TCL) $(FLOW_DIR)/handoff_sdc.tcl $(STAGE_SETTINGS_$(1))
	$$(call run_layout,$(1),handoff_sdc,MODE=$$(call handoff_mode,$$*) CORNERS=$$(call handoff_corner,$$*) \
	  SDC=$$(abspath constraints/$(1)_$$(call handoff_mode,$$*).sdc) OUTPUT=$$(abspath $$@),handoff_sdc_$$*)
endef

PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUILD)/$(p)/$(p)$(view)))

$(eval $(call level_rules,tmu_bank))
$(eval $(call level_rules,tmu_wild))
$(eval $(call level_rules,tmu,$(PARTITION_VIEWS)))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: floorplan place check-floorplan check-floorplan-bad
floorplan: $(foreach l,$(LEVELS),floorplan-$(l))
place: $(foreach l,$(LEVELS),place-$(l))
check-floorplan: $(foreach l,$(LEVELS),check-floorplan-$(l)) check-floorplan-bad

# The check must refuse a floorplan that breaks its rules.
check-floorplan-bad:
	@test -n "$(PNR)" || { echo "flow.mk: PNR is not set"; exit 1; }
	@mkdir -p $(BUILD)/check_bad
	@rm -f $(BUILD)/check_bad/check.txt
	@if LEVEL=tmu_bank BUILD=$(abspath $(BUILD)/check_bad) PLATFORM_DIR=$(PLATFORM_DIR) \
	    DESIGN_DEF=$(abspath tests/cases/floorplan_bad.def) REPORT=$(abspath $(BUILD)/check_bad/check.txt) \
	    $(PNR) -exit -no_init -log $(BUILD)/check_bad/check.log $(FLOW_DIR)/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	fi
	@grep -q '^FAIL' $(BUILD)/check_bad/check.txt || { echo "check-floorplan-bad: the check stopped before judging"; exit 1; }
	@grep '^FAIL' $(BUILD)/check_bad/check.txt | sed 's/^/check-floorplan-bad: refused as it should be: /'
