# The project's own checks of the targets that sign-off does not measure.
# Included by the top Makefile after tools/tools.mk and flow/flow.mk.
#
#   make checks                    every check on the current databases (make -k to see them all)
#   make check-slvt                SLVT share of each level and of the whole design
#   make check-spares              spare groups' share of each level's cell area, and their reach from every flop
#   make check-outline             outline, layers and the top's channels
#   make check-clock               insertion delay and skew, flat across the levels (LEVEL=NAME: one level alone)
#   make check-timing              setup and hold, flat, at the slow and fast corners (LEVEL=NAME likewise)
#   make check-scan LEVEL=NAME     shift through every chain of the placed netlist
#   make check-reset-x LEVEL=NAME  no unknown control output after reset
#   make check-handoff             the hand-off views of each level timed afresh, against its sign-off run
#   make checks-bad                every check refuses its bad input
#   make breakdown                 power, cell area and clock gating of each sign-off level by kind (SIGNOFF_OUT=DIR)
#   make port-slack                the flow's port-path slacks beside sign-off's, for the run record (SIGNOFF_OUT=DIR)
#   make path-classes              setup and hold by path class and the worst paths' stages on sign-off's runs (SIGNOFF_OUT=DIR)
#
# The checks read the latest stage that every level has reached, or the one
# that CHECK_STAGE names; CHECK_STAGE_<level> sets another for one level
# (CHECK_STAGE_tmu_bank=final).

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_BUILD := $(BUILD)/checks
CHECK_STAGES := final route grt cts place floorplan
stage_ready = $(if $(strip $(foreach level,$(sort $(CHECK_LEVELS) $(FLAT_PARTITIONS)),$(if $(wildcard $(BUILD)/$(level)/$(1).odb),,$(level)))),,$(1))
CHECK_STAGE ?= $(or $(firstword $(foreach stage,$(CHECK_STAGES),$(call stage_ready,$(stage)))),place)
CHECK_TOP := tmu
CHECK_VIEWS = $(CHECK_BUILD)/views/$(stage_tag)
CHECK_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
FLAT_TOP ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(CHECK_TOP))
FLAT_PARTITIONS = $(if $(filter $(CHECK_TOP),$(FLAT_TOP)),$(PARTITIONS))
CORNERS_CHECKED ?= slow fast
MODES_CHECKED ?= func shift
SLVT_LIMIT_PCT := 28
SPARE_LIMIT_PCT := 3
SPARE_REACH_UM := 25
CASES := tests/cases

.PHONY: checks check-slvt check-spares check-outline check-views check-clock check-timing check-scan check-reset-x checks-bad FORCE

checks: check-slvt check-spares check-outline check-clock check-timing check-scan check-reset-x

# A check that cannot find its input fails, and so does a report without a verdict.
need_files = @for file in $(1); do test -f $$file || { echo "FAIL $(2): $$file is missing"; exit 1; }; done
verdicts = grep -E '^(PASS|FAIL)' $(1) || { echo "FAIL $(2): no verdict in $(1)"; false; }

# one check and its report: command, report, name
define judged
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=1; $(call verdicts,$(2),$(3)) || status=1; exit $$status
endef

# flat session at one corner: script, report, views, top, partitions, corner, mode, constraints
flat_run = VIEWS=$(abspath $(3)) TOP=$(4) PARTITIONS="$(5)" CORNER=$(6) MODE=$(7) SDC=$(abspath $(8)) REPORT=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_init -log $(basename $(2)).log $(CHECKS_DIR)/$(1).tcl > /dev/null

# file list of a simulation: folder, testbench, netlists
define sim_files
	@{ echo "+incdir+$(abspath $(1))"; echo $(abspath $(2)); \
	  for file in $(3) $(SRAM_MODELS) $(CELL_MODELS); do echo $$(realpath $$file); done; } > $(1)/files.f
endef

# scan shift run: folder, top, clock ports, resets, netlists
define scan_run
	@mkdir -p $(1)
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(2) CLOCKS="$(3)" RESETS="$(4)" NETLISTS="$(abspath $(5))" \
	  OUT=$(abspath $(1))/scan_dut.svh $(PNR) -exit -no_init -log $(1)/chains.log $(CHECKS_DIR)/scan_chains.tcl > /dev/null
	$(call sim_files,$(1),$(CHECKS_DIR)/scan_shift_tb.sv,$(5))
	@status=0; $(call four_state_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log) || status=1; \
	  $(call verdicts,$(1)/sim.log,scan $(2)) || status=1; exit $$status
endef

# reset run: folder, top, clocks with periods, resets, RTL files, netlists
define reset_x_run
	@mkdir -p $(1)
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(2) CLOCKS="$(3)" RESETS="$(4)" RTL_FILES="$(5)" NETLISTS="$(abspath $(6))" \
	  OUT=$(abspath $(1))/reset_x_dut.svh $(PNR) -exit -no_init -log $(1)/outputs.log $(CHECKS_DIR)/reset_x.tcl > /dev/null
	$(call sim_files,$(1),$(CHECKS_DIR)/reset_x_tb.sv,$(6))
	@status=0; $(call four_state_sim,$(1)/files.f,reset_x_tb,$(1)/sim.log) || status=1; \
	  grep -E '^ +(from|through) register' $(1)/sim.log | sort -u; \
	  $(call verdicts,$(1)/sim.log,reset-x $(2)) || status=1; exit $$status
endef

# a grade's design files give its own period
design_file = $(if $(GRADE),$(BUILD)/$(1).json,designs/$(1).json)
design_field = $$(tclsh $(CHECKS_DIR)/design.tcl $(call design_file,$(1)) $(2))

# stage database of each level
stage_of = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
stage_file = $(BUILD)/$(1)/$(call stage_of,$(1)).$(2)
stage_defs = $(foreach level,$(LEVELS),$(level)=$(call stage_file,$(level),def))
stage_gap := $(subst ,, )
stage_tag = $(subst $(stage_gap),-,$(sort $(foreach level,$(LEVELS),$(call stage_of,$(level)))))

# whole-design checks, every level at one stage
check-slvt check-spares check-outline: CHECK_LEVELS = $(LEVELS)

# SLVT share
check-slvt:
	$(call need_files,$(foreach level,$(LEVELS),$(call stage_file,$(level),def)),slvt)
	$(call judged,tclsh $(CHECKS_DIR)/slvt.tcl $(SLVT_LIMIT_PCT) $(CHECK_TOP) $(stage_defs),$(CHECK_BUILD)/slvt.txt,slvt)

# spare share and reach of each level, measured on the checked stage after every repair
check-spares:
	$(call need_files,$(foreach level,$(LEVELS),$(call stage_file,$(level),def)),spares)
	$(call judged,tclsh $(CHECKS_DIR)/spares.tcl $(SPARE_LIMIT_PCT) $(SPARE_REACH_UM) $(CELL_LEFS) -- $(stage_defs),$(CHECK_BUILD)/spares.txt,spares)

# outline, layers and channels
check-outline:
	$(call need_files,$(foreach level,$(LEVELS),$(call stage_file,$(level),def)),outline)
	$(call judged,tclsh $(CHECKS_DIR)/outline.tcl $(CHECK_TOP) $(stage_defs) \
	  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef),$(CHECK_BUILD)/outline.txt,outline)

# netlist and parasitics of each level at the checked stage, written afresh
check-views: $(foreach level,$(FLAT_PARTITIONS) $(FLAT_TOP),$(CHECK_VIEWS)/$(level).spef)

# A routed stage's parasitics come from the open extractor, as sign-off's do: the
# router's own extraction read tmu_wild's short nets about 20% heavier, and
# run 20's flat setup 37 ps short on a chain of them.
routed_stage = $(filter route final,$(call stage_of,$(1)))

$(CHECK_VIEWS)/%.spef: FORCE
	$(call need_files,$(call stage_file,$*,odb),views $*)
	@mkdir -p $(@D)
	@rm -f $(@D)/$*.extracted.spef
	$(if $(call routed_stage,$*),@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(abspath $(MACRO_LEFS_$*))" \
	  DESIGN_DEF=$(abspath $(call stage_file,$*,def)) OUTPUT=$(abspath $(@D))/$*.extracted.spef \
	  $(EXTRACTOR) -exit -no_init -no_splash $(FLOW_DIR)/handoff_spef.tcl > $(@D)/$*.extract.log 2>&1 \
	  || { tail -20 $(@D)/$*.extract.log; exit 1; })
	@LEVEL=$* DATABASE=$(abspath $(call stage_file,$*,odb)) OUT=$(abspath $(@D)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRACTED=$(if $(call routed_stage,$*),$(abspath $(@D))/$*.extracted.spef) \
	  $(PNR) -exit -no_init -log $(@D)/$*.log $(CHECKS_DIR)/export.tcl > /dev/null

FORCE:

# clock tree and timing, flat, one session for each corner and mode
check-clock: check-views
	@mkdir -p $(CHECK_BUILD)/clock/$(stage_tag)
	@status=0; for corner in $(CORNERS_CHECKED); do \
	  report=$(CHECK_BUILD)/clock/$(stage_tag)/$(FLAT_TOP)_$$corner.txt; \
	  $(call flat_run,clock_tree,$$report,$(CHECK_VIEWS),$(FLAT_TOP),$(FLAT_PARTITIONS),$$corner,func,constraints/$(FLAT_TOP)_func.sdc) \
	    || status=1; \
	  $(call verdicts,$$report,clock $$corner) || status=1; \
	done; exit $$status

check-timing: check-views
	@mkdir -p $(CHECK_BUILD)/timing/$(stage_tag)
	@status=0; for mode in $(MODES_CHECKED); do for corner in $(CORNERS_CHECKED); do \
	  report=$(CHECK_BUILD)/timing/$(stage_tag)/$(FLAT_TOP)_$${mode}_$$corner.txt; \
	  $(call flat_run,flat_timing,$$report,$(CHECK_VIEWS),$(FLAT_TOP),$(FLAT_PARTITIONS),$$corner,$$mode,constraints/$(FLAT_TOP)_$$mode.sdc) \
	    || status=1; \
	  $(call verdicts,$$report,timing $$mode $$corner) || status=1; \
	done; done; exit $$status

# Hand-off timing: each level's hand-off netlist, parasitics and constraints in
# a fresh timing session at every corner, against its sign-off run's figures.
# The session must read every file without an error or a new warning. The
# hand-off constraints of each corner name the register that sign-off picks
# there, and the hand-off parasitics come from another extraction run, so
# slacks may differ by up to 2.5 ps.
STA ?= sta
SIGNOFF_OUT ?= build/signoff
HANDOFF_TOLERANCE_PS := 2.5
HANDOFF_RUNS := $(if $(GRADE),$(addsuffix _$(GRADE),$(LEVELS)),$(LEVELS) tmu_bank_respin tmu_respin)
handoff_level = $(patsubst %_$(or $(GRADE),respin),%,$(patsubst %_respin,%,$(1)))
handoff_folder = $(HANDOFF_DIR)/$(call handoff_level,$(1))$(if $(filter %_respin,$(1)),/respin)
handoff_partitions = $(if $(filter $(CHECK_TOP),$(call handoff_level,$(1))),$(foreach p,$(PARTITIONS),$(p) \
  $(abspath $(HANDOFF_DIR)/$(p)$(if $(filter %_respin,$(1)),/respin))))
STA_ALLOWED := Warning 1212|Warning 198: .* module TAPCELL_ASAP7_75t_R not found

# fresh sessions of one hand-off level: results folder, views, level, partitions
define handoff_sessions
	@rm -rf $(1) && mkdir -p $(1)
	@for mode in func shift; do for corner in slow typical fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(abspath $(2)) LEVEL=$(3) CORNER=$$corner PARTITIONS="$(4)" LIB_COPIES=$(abspath $(1))/libs \
	    SDC_NAME=$(3)_$${mode}_$$corner.sdc REPORT=$(abspath $(1))/$${mode}_$$corner.txt \
	    $(STA) -exit -no_init $(CHECKS_DIR)/handoff_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1; \
	  if grep -E '^(Warning|Error)' $(1)/$${mode}_$$corner.log | grep -v -E '$(STA_ALLOWED)'; then \
	    rm -f $(1)/$${mode}_$$corner.txt; fi; \
	done; done
endef

.PHONY: check-handoff $(addprefix check-handoff-,$(HANDOFF_RUNS))
check-handoff: $(addprefix check-handoff-,$(HANDOFF_RUNS))

$(addprefix check-handoff-,$(HANDOFF_RUNS)): check-handoff-%:
	$(call need_files,$(call handoff_folder,$*)/$(call handoff_level,$*).v $(SIGNOFF_OUT)/$*/report.json,handoff $*)
	$(call handoff_sessions,$(CHECK_BUILD)/handoff/$*,$(call handoff_folder,$*),$(call handoff_level,$*),$(call handoff_partitions,$*))
	$(call judged,python3 $(CHECKS_DIR)/handoff_timing.py $(HANDOFF_TOLERANCE_PS) $(CHECK_BUILD)/handoff/$* \
	  $(SIGNOFF_OUT)/$*/report.json $*,$(CHECK_BUILD)/handoff/$*.txt,handoff $*)

# Power, standard-cell area and clock gating of each sign-off level and of the
# whole block, split by kind of cell for the run record. It judges no limit,
# but it fails when its kinds do not add up to the sign-off report's figures.
BREAKDOWN_OUT ?= $(BUILD)/breakdown.txt
BREAKDOWN_LEFS = $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS))

.PHONY: breakdown
breakdown:
	@python3 $(CHECKS_DIR)/breakdown.py $(SIGNOFF_OUT) signoff $(CHECK_TOP) "$(PARTITIONS)" $(BREAKDOWN_OUT) $(BREAKDOWN_LEFS)

# The flow's final report against sign-off on the paths through the ports,
# each configuration from its own layout folder. It judges no limit.
PORT_SLACK_OUT ?= $(BUILD)/port_slack.txt
PORT_SLACK_RUNS = $(if $(GRADE),$(foreach level,$(LEVELS),$(level)_$(GRADE)=$(level)),\
  tmu_bank tmu_wild tmu tmu_bank_respin=respin/tmu_bank tmu_respin=respin/tmu)

.PHONY: port-slack
port-slack:
	@python3 $(CHECKS_DIR)/port_slack.py $(BUILD) $(SIGNOFF_OUT) $(PORT_SLACK_OUT) $(PORT_SLACK_RUNS)

# Setup and hold by path class, the worst paths stage by stage and the port
# registers' clock spread, on a sign-off run's netlists and parasitics, for the
# run records. It judges no limit. GRADE=1g times the grade's own runs, and
# TMU_GRADE=1g alone times the base's runs at the grade's period.
PATH_CLASS_DIR = $(CHECK_BUILD)/path_classes

.PHONY: path-classes
path-classes:
	@rm -rf $(PATH_CLASS_DIR) && mkdir -p $(PATH_CLASS_DIR)/layouts
	@for level in $(LEVELS); do \
	  ln -s $(abspath $(SIGNOFF_OUT))/$${level}$(if $(GRADE),_$(GRADE)) $(PATH_CLASS_DIR)/layouts/$$level; done
	@status=0; for level in $(LEVELS) flat; do for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUTS=$(abspath $(PATH_CLASS_DIR))/layouts PARTITION_VIEWS=$(abspath $(BUILD)) \
	    LEVEL=$$level CORNER=$$corner REPORT=$(abspath $(PATH_CLASS_DIR))/$${level}_$$corner.txt \
	    $(EXTRACTOR) -exit -no_init $(CHECKS_DIR)/path_classes.tcl > $(PATH_CLASS_DIR)/$${level}_$$corner.log 2>&1 \
	    || { echo "path-classes: $$level $$corner failed, see $(PATH_CLASS_DIR)/$${level}_$$corner.log"; status=1; }; \
	done; done; exit $$status

# cell models for the simulator, one copy for each threshold flavour
STDCELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
STDCELL_MODELS = $(addprefix $(STDCELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS = $(foreach vt,R L SL,$(CHECK_BUILD)/cells/asap7_$(vt).v)
SRAM_MODELS = ip/fakeram_256x128.sv ip/fakeram7_64x28.sv

$(CHECK_BUILD)/cells/asap7_R.v: $(STDCELL_MODELS)
	@mkdir -p $(@D)
	@cat $^ > $@

# The kit ships models of the regular flavour only. The copies rename the
# cells and leave out the shared primitives, which may be defined only once.
$(CHECK_BUILD)/cells/asap7_%.v: $(STDCELL_MODELS)
	@mkdir -p $(@D)
	@cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# the top runs with its partitions' netlists, so its chains and controls reach through them
with_partitions = $(if $(filter $(CHECK_TOP),$(1)),$(foreach p,$(PARTITIONS),$(2)/$(p)$(3)) $(2)/$(1)$(3),$(2)/$(1)$(3))

# scan shift through every chain of the netlist written from the stage database
check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

check-scan-%: $(CELL_MODELS) check-views $$(call design_file,$$*)
	$(call scan_run,$(CHECK_BUILD)/scan/$*,$*,$(call design_field,$*,clock_ports),$(call design_field,$*,resets),\
	  $(call with_partitions,$*,$(CHECK_VIEWS),.v))

# four-state run of the synthesized netlist through reset
check-reset-x: $(foreach level,$(CHECK_LEVELS),check-reset-x-$(level))

check-reset-x-%: $(CELL_MODELS) $$(call design_file,$$*)
	$(call need_files,$(foreach level,$(call with_partitions,$*,$(SYNTH_BUILD),),$(level)/synth.v),reset-x $*)
	$(call reset_x_run,$(CHECK_BUILD)/reset_x/$*,$*,$(call design_field,$*,clocks),$(call design_field,$*,resets),\
	  $(call design_field,$*,files),$(foreach level,$(call with_partitions,$*,$(SYNTH_BUILD),),$(level)/synth.v))

# Every check must refuse its bad input with a FAIL line, not pass it or stop
# before judging.
refused = @if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(CHECK_BUILD)/bad/$(1).log 2>&1; then \
	  echo "checks-bad: $(1) passed its bad input"; exit 1; fi; \
	  grep -q '^FAIL' $(CHECK_BUILD)/bad/$(1).log || { echo "checks-bad: $(1) stopped before judging"; exit 1; }; \
	  grep '^FAIL' $(CHECK_BUILD)/bad/$(1).log | sed 's/^/checks-bad: $(1) refused: /'

BAD_CHECKS := bad-slvt bad-spares bad-spare-reach bad-outline bad-clock bad-timing bad-scan bad-reset-x bad-handoff
.PHONY: $(BAD_CHECKS) $(addprefix refuse-,$(BAD_CHECKS))

checks-bad: $(addprefix refuse-,$(BAD_CHECKS))

$(addprefix refuse-,$(BAD_CHECKS)): refuse-%: $(CELL_MODELS)
	@mkdir -p $(CHECK_BUILD)/bad
	$(call refused,$*)

bad-slvt:
	$(call judged,tclsh $(CHECKS_DIR)/slvt.tcl $(SLVT_LIMIT_PCT) slvt_bad slvt_bad=$(CASES)/slvt_bad.v,$(CHECK_BUILD)/bad/slvt.txt,slvt)

bad-spares:
	$(call judged,tclsh $(CHECKS_DIR)/spares.tcl $(SPARE_LIMIT_PCT) $(SPARE_REACH_UM) $(CELL_LEFS) -- tmu_bank=$(CASES)/floorplan_bad.def,$(CHECK_BUILD)/bad/spares.txt,spares)

# Enough spare area, but the group beside one flop was moved to the far corner.
bad-spare-reach:
	$(call judged,tclsh $(CHECKS_DIR)/spares.tcl $(SPARE_LIMIT_PCT) $(SPARE_REACH_UM) $(CELL_LEFS) -- tmu_bank=$(CASES)/spare_reach_bad.def,$(CHECK_BUILD)/bad/spare_reach.txt,spares)

bad-outline:
	$(call judged,tclsh $(CHECKS_DIR)/outline.tcl $(CHECK_TOP) $(CHECK_TOP)=$(CASES)/outline_bad/outline_bad.def \
	  $(CASES)/outline_bad/tmu_bank.lef,$(CHECK_BUILD)/bad/outline.txt,outline)

bad-clock:
	@mkdir -p $(CHECK_BUILD)/bad
	$(call flat_run,clock_tree,$(CHECK_BUILD)/bad/clock.txt,$(CASES)/flat_bad,bad_top,bad_block,slow,func,$(CASES)/flat_bad/bad.sdc) \
	  || { $(call verdicts,$(CHECK_BUILD)/bad/clock.txt,clock); false; }

bad-timing:
	@mkdir -p $(CHECK_BUILD)/bad
	$(call flat_run,flat_timing,$(CHECK_BUILD)/bad/timing.txt,$(CASES)/flat_bad,bad_top,bad_block,slow,func,$(CASES)/flat_bad/bad.sdc) \
	  || { $(call verdicts,$(CHECK_BUILD)/bad/timing.txt,timing); false; }

bad-scan:
	$(call scan_run,$(CHECK_BUILD)/bad/scan,scan_bad,clk,rst_n,$(CASES)/scan_bad.v)

bad-reset-x:
	$(call reset_x_run,$(CHECK_BUILD)/bad/reset_x,reset_bad,clk 1.0667,rst_n,$(CASES)/reset_x_bad/reset_bad.sv,\
	  $(CASES)/reset_x_bad/reset_bad.v)

# A block whose path is far longer than the period, against a sign-off report
# in which it met timing: the hand-off check must fail it.
bad-handoff:
	@rm -rf $(CHECK_BUILD)/bad/handoff_views && mkdir -p $(CHECK_BUILD)/bad/handoff_views
	@cp $(CASES)/flat_bad/bad_block.v $(CASES)/flat_bad/bad_block.spef $(CHECK_BUILD)/bad/handoff_views/
	@for mode in func shift; do for corner in slow typical fast; do \
	  cp $(CASES)/handoff_bad/bad_block_$$mode.sdc $(CHECK_BUILD)/bad/handoff_views/bad_block_$${mode}_$$corner.sdc; done; done
	$(call handoff_sessions,$(CHECK_BUILD)/bad/handoff,$(CHECK_BUILD)/bad/handoff_views,bad_block,)
	$(call judged,python3 $(CHECKS_DIR)/handoff_timing.py $(HANDOFF_TOLERANCE_PS) $(CHECK_BUILD)/bad/handoff \
	  $(CASES)/handoff_bad/report.json bad_block,$(CHECK_BUILD)/bad/handoff.txt,handoff)
