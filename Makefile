# Thimbleweed-IMB

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL := rtl/imb_pkg.sv $(filter-out rtl/imb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEVELS := imb_lane imb

.PHONY: FORCE

# Stage inputs by content
# A stage depends on a list of its inputs' sums, which is rewritten only when a sum changes, so a
# stage is redone when an input's content changes and not when only its date does.
inputs = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

# Synthesis
.PHONY: synth synth-imb_lane synth-imb cells
synth: synth-imb_lane synth-imb
synth-imb_lane: build/imb_lane/synth.v
synth-imb: build/imb/synth.v

build/%/synth.sum: FORCE
	@$(call inputs,$@,$(RTL) constraints/$*.sdc tools/synth_$*.tcl tools/tools.mk)

build/%/synth.v: build/%/synth.sum
	mkdir -p build/$*/synth
	$(call synthesize,$*,$@,build/$*/synth,$(RTL)) 2>&1 | tee build/$*/synth/synth.log

# Cell counts per level and unit
cells: build/imb_lane/synth.v build/imb/synth.v
	mkdir -p build/synth
	$(PYTHON) scripts/count_cells.py --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --level imb_lane=build/imb_lane/synth.v --level imb=build/imb/synth.v | tee build/synth/cells.txt

# Floorplan and placement
# Each stage writes its database and a DEF to build/LEVEL and starts from the stage before it.
THREADS ?= 4
LANE_VIEWS := build/imb_lane/imb_lane.lef build/imb_lane/imb_lane_slow.lib build/imb_lane/imb_lane_typ.lib \
  build/imb_lane/imb_lane_fast.lib
layout_env = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) NETLIST=build/$(1)/synth.v \
  SDC=constraints/$(1).sdc LANE_LEF=build/imb_lane/imb_lane.lef LANE_LIB=build/imb_lane/imb_lane_slow.lib \
  $(PNR_HOOKS)
run_stage = start=$$SECONDS; $(call layout_env,$(1)) STAGE=$(2) MODE=$(4) CORNER=$(5) $(PNR_RUN) flow/$(3).tcl 2>&1 \
  | tee build/$(1)/$(3)$(4)$(5).log; echo "$(3) of $(1) took $$((SECONDS - start)) s" | tee -a build/$(1)/$(3)$(4)$(5).log

.PHONY: floorplan-imb_lane place-imb_lane abstract-imb_lane floorplan-imb place-imb pictures layout

layout: place-imb_lane place-imb
floorplan-imb_lane: build/imb_lane/floorplan.odb
place-imb_lane: build/imb_lane/place.odb
abstract-imb_lane: $(LANE_VIEWS)
floorplan-imb: build/imb/floorplan.odb
place-imb: build/imb/place.odb
pictures: build/imb_lane/place.png build/imb/place.png

FLOORPLAN_SCRIPTS = constraints/$(1).sdc flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl tools/tools.mk
build/imb_lane/floorplan.sum: build/imb_lane/synth.v FORCE
	@$(call inputs,$@,$< $(call FLOORPLAN_SCRIPTS,imb_lane))
build/imb/floorplan.sum: build/imb/synth.v $(LANE_VIEWS) FORCE
	@$(call inputs,$@,$< $(LANE_VIEWS) $(call FLOORPLAN_SCRIPTS,imb))

build/%/floorplan.odb: build/%/floorplan.sum
	$(call run_stage,$*,floorplan,floorplan)

build/%/place.sum: build/%/floorplan.odb FORCE
	@$(call inputs,$@,$< flow/place.tcl flow/report.tcl $(wildcard flow/$*/place.tcl) $(PNR_HOOK_FILES))

build/%/place.odb: build/%/place.sum
	$(call run_stage,$*,place,place)
	$(call run_stage,$*,place,report,func)
	$(call run_stage,$*,place,report,mbist)

build/imb_lane/abstract.sum: build/imb_lane/place.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(LANE_VIEWS) &: build/imb_lane/abstract.sum
	$(call run_stage,imb_lane,abstract,abstract,,slow)
	$(call run_stage,imb_lane,abstract,abstract,,typ)
	$(call run_stage,imb_lane,abstract,abstract,,fast)

# The router draws no pictures, so OpenROAD draws them from the DEF.
build/imb_lane/place.png: LANE_LEF_PICTURE :=
build/imb/place.png: LANE_LEF_PICTURE := build/imb_lane/imb_lane.lef
build/%/place.png: build/%/place.odb flow/picture.tcl
	DEF=build/$*/place.def PICTURE=$@ LANE_LEF=$(LANE_LEF_PICTURE) PICTURE_LAYERS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Floorplan checks
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
  $(addprefix --lef ,$(LAYOUT_LEFS) $(3)) --limits signoff/$(1).limits.toml $(4)

.PHONY: check-floorplan check-floorplan-faults check-tm2 check-tm2-faults

check-floorplan: build/imb_lane/place.odb build/imb/place.odb
	$(call check_floorplan,imb_lane,build/imb_lane/place.def,,--pending signoff/pending)
	$(call check_floorplan,imb,build/imb/place.def,build/imb_lane/imb_lane.lef,--pending signoff/pending)

# Show the check failing on a partition with a turned SRAM, a north pin and a flop without scan
check-floorplan-faults:
	mkdir -p build/pd
	if $(call check_floorplan,imb_lane,tests/cases/lane_floorplan_faults.def) > build/pd/floorplan_faults.log; \
	  then cat build/pd/floorplan_faults.log; echo "The faults passed the check"; exit 1; fi
	cat build/pd/floorplan_faults.log
	for check in "macro orientation" "keep-outs" "pin sides" "scan flops"; do \
	  grep -q "^FAIL $$check:" build/pd/floorplan_faults.log; done

check-tm2: build/imb/place.odb
	$(PYTHON) scripts/tm2_spacing.py build/imb/place.def

# Show the spacing check failing on two wide straps 4 um apart
check-tm2-faults:
	mkdir -p build/pd
	if $(PYTHON) scripts/tm2_spacing.py tests/cases/tm2_close_straps.def > build/pd/tm2_faults.log; \
	  then cat build/pd/tm2_faults.log; echo "The close straps passed the check"; exit 1; fi
	cat build/pd/tm2_faults.log
	grep -q "^FAIL (10.00, 25.00) to (110.00, 29.00): 4.00 um" build/pd/tm2_faults.log

# Reference model and simulation
RUNS := workload virus idle resets mbist packets slot_error guards taper16 corners detector counters

.PHONY: model-test cases sim-4state
model-test:
	$(PYTHON) model/test_model.py

# Write the case files again from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Every run in the four-state simulator, with the checks bound inside the design
sim-4state:
	mkdir -p build/sim
	for run in $(RUNS); do \
	  echo "four-state run $$run"; \
	  $(call simulate_4state,$(RTL),$$run,build/sim) > build/sim/$$run.log 2>&1 \
	    || { tail -20 build/sim/$$run.log; echo "four-state run $$run failed"; exit 1; }; \
	  tail -1 build/sim/$$run.log | grep -qx "BENCH PASS" \
	    || { tail -20 build/sim/$$run.log; echo "four-state run $$run did not end in BENCH PASS"; exit 1; }; \
	done
	echo "four-state runs: all $(words $(RUNS)) passed"

# Sign-off
# Each partial run gets its own folder, since a run empties the folder it writes.
signoff_run = signoff run signoff/$(1).toml $(2) --out build/signoff/$(1)-$(3)
comma := ,

.PHONY: signoff-bench signoff-mutants signoff-early signoff
signoff-bench:
	$(call signoff_run,imb_lane,--only lock$(comma)design$(comma)bench,bench)
	$(call signoff_run,imb,--only lock$(comma)design$(comma)bench,bench)

signoff-mutants:
	$(call signoff_run,imb_lane,--only mutants,mutants)
	$(call signoff_run,imb,--only mutants,mutants)

signoff-early: build/imb_lane/place.odb build/imb/place.odb
	$(call signoff_run,imb_lane,--early build/imb_lane/place.def,early)
	$(call signoff_run,imb,--early build/imb/place.def,early)

# Landing checks, as .ci/run calls them
# The mutants and four-state runs go side by side with the layout, which keeps to its own threads.
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) model-test signoff-bench
	$(MAKE) -j2 ci-function ci-layout
	echo "ci: all checks passed"

ci-function:
	$(MAKE) signoff-mutants
	$(MAKE) sim-4state

ci-layout:
	$(MAKE) layout signoff-early check-floorplan check-floorplan-faults check-tm2 check-tm2-faults pictures
