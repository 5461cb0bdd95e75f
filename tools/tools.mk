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

# slow corner libraries, as the synthesis script reads them, with flops of the thresholds given
slow_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
            $(foreach vt,$(1),$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x28.lib
SLOW_LIBS = $(call slow_libs,LVT RVT)

# the layout's repair also sizes flops into SLVT
PLACED_LIBS = $(call slow_libs,LVT RVT SLVT)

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

# reference of a level: folder, level, ports left out
equiv_reference = $(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLACK_BOXES_$(2))) \
	$(addprefix --remove-port ,$(3)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(call rtl_files,$(2))

# job file: folder, level, netlist in inputs/, libraries
define equiv_job
	cp -r build/$(2)/stages $(1)/inputs/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(4),'$(lib)'))|" \
		-e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach clock,$(CLOCKS_$(2)),'$(clock)'))|" \
		-e 's|@THREADS@|$(SYNTH_THREADS)|' tools/equiv.yaml.in > $(1)/job.yaml
	$(if $(EQUIV_EXTRA_$(2)),echo '$(EQUIV_EXTRA_$(2))' >> $(1)/job.yaml)
endef

# Only exit 0 passes, since a real fault can also end without an answer (exit 2).
define equiv_run
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; rm -f report.json; exit 1; }
	@grep Verdict $$(realpath $(1))/run.log
endef

build/%/equiv/report.json: build/%/synth.v $$(call rtl_files,$$*) tools/equiv.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	$(call equiv_reference,$(@D),$*)
	cp build/$*/synth.v $(@D)/inputs/synth.v
	$(call equiv_job,$(@D),$*,synth.v,$(SLOW_LIBS))
	$(call equiv_run,$(@D))

# Equivalence of the placed netlist with the RTL: scan flops stitched, spare
# groups tied in, port buffers and the placement's repairs. Scan enable is held
# at 0 as in every job. The scan outputs are left out of both sides, because
# the RTL ties low the bits that the layout's chains drive.
SCAN_OUTPUTS := scan_out

.PHONY: equiv-place equiv-place-bad
equiv-place: build/$(LEVEL)/equiv-place/report.json

build/%/equiv-place/report.json: build/%/place.odb $$(call rtl_files,$$*) tools/equiv.yaml.in flow/write_netlist.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	$(call equiv_reference,$(@D),$*,$(SCAN_OUTPUTS))
	DATABASE=$(abspath $<) LEFT_OUT_PORTS="$(SCAN_OUTPUTS)" OUTPUT=$(abspath $(@D))/inputs/place.v \
		$(PNR) -exit -no_init -log $(@D)/write_netlist.log flow/write_netlist.tcl > /dev/null
	$(call equiv_job,$(@D),$*,place.v,$(PLACED_LIBS))
	$(call equiv_run,$(@D))

# The placed bank with one connection changed, cand_valid's port buffer fed
# from the op_valid input, must come out not equivalent (exit 1). Any other
# exit, a pass or no answer, fails the target.
PLACE_BAD := build/tmu_bank/equiv-place/bad

equiv-place-bad: build/tmu_bank/equiv-place/report.json
	rm -rf $(PLACE_BAD)
	mkdir -p $(PLACE_BAD)/inputs
	cp -r $(addprefix $(<D)/inputs/,ref.v ref.v.boxes stages) $(PLACE_BAD)/inputs/
	cp $(<D)/job.yaml $(PLACE_BAD)/
	perl -0777 -pe '$$changed += s/\.A\([^()\s]+\),(\s+)\.Y\(cand_valid\)\)/.A(op_valid),$$1.Y(cand_valid))/g; END { exit($$changed != 1) }' \
		$(<D)/inputs/place.v > $(PLACE_BAD)/inputs/place.v || { echo "equiv-place-bad: no single port buffer drives cand_valid"; exit 1; }
	@cd $$(realpath $(PLACE_BAD)) || exit 1; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  verdict="$$(grep -h Verdict run.log)"; \
	  if [ $$status -eq 0 ]; then echo "equiv-place-bad: the changed netlist passed: $$verdict"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "equiv-place-bad: the check stopped before judging (exit $$status)"; tail -5 run.log; exit 1; fi; \
	  grep -h 'Found difference' run.log | sed 's/^.*\] /equiv-place-bad: /'; \
	  echo "equiv-place-bad: refused as it should be: $${verdict##*] }"

# four-state simulation for the project's own checks: $(call four_state_sim,FILE_LIST,TOP,LOG)
# Cell models run without their timing, from X, and the run exits 1 on $error.
SIM_THREADS ?= 4
four_state_sim = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) > $(3) 2>&1
