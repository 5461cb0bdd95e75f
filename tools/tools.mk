# Tool commands, and the synthesis and equivalence rules (make synth LEVEL=tmu_bank)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PNR ?= $(LAYPNR)
# procedures that wrap the place-and-route program's own commands
export PNR_HOOKS ?= $(abspath tools/pnr_hooks.tcl)
export FLOW_HOME ?= /opt/orfs/flow

LEVEL ?= tmu_bank
SYNTH_THREADS ?= 4
empty :=
space := $(empty) $(empty)
comma := ,
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries, as the synthesis script reads them
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
            $(foreach vt,LVT RVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x28.lib

# per level
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
BLACK_BOXES_tmu = tmu_bank tmu_wild
CLOCKS_tmu = clk hst_clk
CLOCKS_tmu_bank = clk
CLOCKS_tmu_wild = clk
EQUIV_EXTRA_tmu = control_rule: off

.PHONY: synth synth-ways equiv
.SECONDEXPANSION:

# synthesis
synth: build/$(LEVEL)/synth.v build/$(LEVEL)/synth.sdc

# Every speed grade lays out the base's netlist, synthesized at the base's period.
build/%/synth.v: $$(call rtl_files,$$*) constraints/%_func.sdc constraints/grades.tcl tools/synth.tcl designs/%.json
	mkdir -p $(@D)
	TMU_GRADE= SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc "$(BLACK_BOXES_$*)" \
		$(call rtl_files,$*) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|SDC-00' $(@D)/synth.log || true
	@cat $(@D)/reports/threshold.txt

build/%/synth.sdc: constraints/%_func.sdc
	mkdir -p $(@D)
	cp $< $@

# synthesis of the respin's patched RTL, the reference for its equivalence
respin_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/respin/$(1).json)

build/respin/%/synth.v: build/respin/%.json constraints/%_func.sdc constraints/grades.tcl tools/synth.tcl
	mkdir -p $(@D)
	TMU_GRADE= SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc "$(BLACK_BOXES_$*)" \
		$(call respin_rtl_files,$*) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|SDC-00' $(@D)/synth.log || true
	@cat $(@D)/reports/threshold.txt

# trial synthesis of the match bank at another way count (make synth-ways WAYS=5)
WAYS ?= 4
synth-ways: designs/tmu_bank.json constraints/tmu_bank_func.sdc tools/synth.tcl
	mkdir -p build/tmu_bank-ways$(WAYS)
	sed -e 's/localparam int WAYS = [0-9]*;/localparam int WAYS = $(WAYS);/' rtl/tmu_pkg.sv > build/tmu_bank-ways$(WAYS)/tmu_pkg.sv
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl tmu_bank build/tmu_bank-ways$(WAYS) constraints/tmu_bank_func.sdc "" \
		$(patsubst rtl/tmu_pkg.sv,build/tmu_bank-ways$(WAYS)/tmu_pkg.sv,$(call rtl_files,tmu_bank)) \
		> build/tmu_bank-ways$(WAYS)/synth.log 2>&1 || { tail -30 build/tmu_bank-ways$(WAYS)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]' build/tmu_bank-ways$(WAYS)/synth.log || true
	@cat build/tmu_bank-ways$(WAYS)/reports/threshold.txt

# equivalence of the synthesized netlist with the RTL
# The checker refuses inputs in its working folder and paths through a link, so it runs
# in the real folder behind build/ with its inputs one folder below.
equiv: build/$(LEVEL)/equiv/report.json

build/%/equiv/report.json: build/%/synth.v $$(call rtl_files,$$*) tools/equiv.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLACK_BOXES_$*)) \
		--findings $(@D)/inputs/findings.txt -o $(@D)/inputs/ref.v $(call rtl_files,$*)
	cp build/$*/synth.v $(@D)/inputs/synth.v
	cp -r build/$*/stages $(@D)/inputs/stages
	sed -e 's|@TOP@|$*|g' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
		-e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach clock,$(CLOCKS_$*),'$(clock)'))|" \
		-e 's|@THREADS@|$(SYNTH_THREADS)|' tools/equiv.yaml.in > $(@D)/job.yaml
	$(if $(EQUIV_EXTRA_$*),echo '$(EQUIV_EXTRA_$*)' >> $(@D)/job.yaml)
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; rm -f report.json; exit 1; }
	@grep Verdict $$(realpath $(@D))/run.log

# four-state simulation for the project's own checks: $(call four_state_sim,FILE_LIST,TOP,LOG)
# Cell models run without their timing, from X, and the run exits 1 on $error.
SIM_THREADS ?= 4
four_state_sim = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1
