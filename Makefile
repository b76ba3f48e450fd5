# Thimbleweed-IMB

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/checks.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL := rtl/imb_pkg.sv $(filter-out rtl/imb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEVELS := imb_lane imb

# Routed layouts that the own checks and the views read, release 1.2's unless an ECO's are named
# ECO 1 changed only the partition, so its top shares release 1.2's database; ECO 2 changes both.
LANE_LAYOUT ?= build/imb_lane
TOP_LAYOUT ?= build/imb
TOP_GDS ?= build/imb/final.gds
LANE_SIGNOFF ?= build/signoff/imb_lane-full
TOP_SIGNOFF ?= build/signoff/imb-full
CHECKS ?= build

# Build folders of ECO 1 to ECO 3, which the ECOs' sections below fill
ECO1 := build/eco1
ECO2 := build/eco2
ECO3 := build/eco3

.PHONY: FORCE

# Keep every stage's input list, so that a later call compares against it rather than redoing the stage
.SECONDARY:

# Stage inputs by content
# A stage depends on a list of its inputs' sums, which is rewritten only when a sum changes, so a
# stage is redone when an input's content changes and not when only its date does.
inputs = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

# Synthesis
.PHONY: synth synth-imb_lane synth-imb cells cells-placed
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

# Placed cells of the routed layouts, fill, decap, tap and antenna cells apart
cells-placed: $(LANE_LAYOUT)/final.odb $(TOP_LAYOUT)/final.odb
	mkdir -p $(CHECKS)/synth
	$(PYTHON) scripts/count_placed.py --level imb_lane=$(LANE_LAYOUT)/final.def --level imb=$(TOP_LAYOUT)/final.def \
	  --partition imb_lane --copies 4 | tee $(CHECKS)/synth/cells_placed.txt

# Layout
# Each stage writes its database to build/LEVEL and starts from the stage before it. The partition
# goes to GDS first, and its abstract and timing views, written from the routed partition, stand in
# for the four copies at the top.
THREADS ?= 8
LANE_VIEWS := build/imb_lane/imb_lane.lef build/imb_lane/imb_lane_slow.lib build/imb_lane/imb_lane_typ.lib \
  build/imb_lane/imb_lane_fast.lib build/imb_lane/imb_lane_slow.insertion build/imb_lane/imb_lane_fast.insertion \
  build/imb_lane/imb_lane_typ.insertion
layout_env = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) NETLIST=build/$(1)/synth.v \
  SDC=constraints/$(1).sdc LANE_VIEWS=build/imb_lane/imb_lane \
  $(PNR_HOOKS)
stage_log = build/$(1)/$(2)$(if $(filter-out $(2),$(3)),_$(3))$(if $(4),_$(4))$(if $(5),_$(5)).log
run_stage = start=$$SECONDS; $(call layout_env,$(1)) STAGE=$(2) MODE=$(4) CORNER=$(5) $(PNR_RUN) flow/$(3).tcl 2>&1 \
  | tee $(call stage_log,$(1),$(2),$(3),$(4),$(5)); \
  echo "$(1) $(basename $(notdir $(call stage_log,$(1),$(2),$(3),$(4),$(5)))) took $$((SECONDS - start)) s" \
  | tee -a $(call stage_log,$(1),$(2),$(3),$(4),$(5))

# Time a stage in every mode at both corners, one session each
MODES := func shift capture mbist
report_stage = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(call run_stage,$(1),$(2),report,$(mode),$(corner));))

.PHONY: layout pictures
.PHONY: floorplan-imb_lane place-imb_lane cts-imb_lane grt-imb_lane route-imb_lane gds-imb_lane abstract-imb_lane
.PHONY: floorplan-imb place-imb cts-imb grt-imb route-imb gds-imb

layout: gds-imb_lane gds-imb
pictures: build/imb_lane/place.png build/imb/place.png build/imb_lane/final.png build/imb/final.png \
  build/imb/final_gds.png $(ECO2)/imb/final_gds.png $(ECO3)/imb/final_gds.png
$(foreach level,imb_lane imb,$(eval floorplan-$(level): build/$(level)/floorplan.odb))
$(foreach level,imb_lane imb,$(eval place-$(level): build/$(level)/place.odb))
$(foreach level,imb_lane imb,$(eval cts-$(level): build/$(level)/cts.odb))
$(foreach level,imb_lane imb,$(eval grt-$(level): build/$(level)/grt.odb))
$(foreach level,imb_lane imb,$(eval route-$(level): build/$(level)/final.odb))
$(foreach level,imb_lane imb,$(eval gds-$(level): build/$(level)/final.gds))
abstract-imb_lane: $(LANE_VIEWS)

# Floorplan
FLOORPLAN_SCRIPTS = constraints/$(1).sdc flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl tools/tools.mk
build/imb_lane/floorplan.sum: build/imb_lane/synth.v FORCE
	@$(call inputs,$@,$< $(call FLOORPLAN_SCRIPTS,imb_lane))
build/imb/floorplan.sum: build/imb/synth.v $(LANE_VIEWS) FORCE
	@$(call inputs,$@,$< $(LANE_VIEWS) $(call FLOORPLAN_SCRIPTS,imb))

build/%/floorplan.odb: build/%/floorplan.sum
	$(call run_stage,$*,floorplan,floorplan)

# Placement and scan chains
build/%/place.sum: build/%/floorplan.odb FORCE
	@$(call inputs,$@,$< flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl \
	  $(wildcard flow/$*/place.tcl) $(PNR_HOOK_FILES))

build/%/place.odb: build/%/place.sum
	$(call run_stage,$*,place,place)
	$(call run_stage,$*,place,report,func,slow)
	$(call run_stage,$*,place,report,mbist,slow)

# Clock tree and its repair
build/%/cts.sum: build/%/place.odb FORCE
	@$(call inputs,$@,$< flow/settings.tcl flow/cts.tcl flow/fanout_tree.tcl flow/report.tcl $(PNR_HOOK_FILES))

build/%/cts.odb: build/%/cts.sum
	$(call run_stage,$*,cts,cts)
	$(call report_stage,$*,cts)

# Global route, its repair and antenna diodes
build/%/grt.sum: build/%/cts.odb FORCE
	@$(call inputs,$@,$< flow/settings.tcl flow/grt.tcl \
	  $(wildcard flow/$*/grt.tcl flow/$*/clock_balance.tcl flow/$*/port_hold.tcl flow/$*/input_strip.tcl) \
	  $(if $(wildcard flow/$*/clock_balance.tcl),$(ESTIMATE_HOOK_FILE)) $(PNR_HOOK_FILES))

build/%/grt.odb: build/%/grt.sum
	$(call run_stage,$*,grt,grt)

# Fill and detailed route
build/%/route.sum: build/%/grt.odb FORCE
	@$(call inputs,$@,$< flow/settings.tcl flow/route.tcl flow/report.tcl $(wildcard flow/$*/route.tcl) \
	  $(PNR_HOOK_FILES))

build/%/final.odb: build/%/route.sum
	$(call run_stage,$*,final,route)
	$(call report_stage,$*,final)

# The route stage writes the DEF right after the database.
build/%/final.def: build/%/final.odb ;

# GDS, with the cells' and SRAMs' layouts and, at the top, the partition's
STREAM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
STREAM_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
build/imb/final.gds: private STREAM_BLOCKS := --lef build/imb_lane/imb_lane.lef --block build/imb_lane/final.gds
build/imb/final.gds: build/imb_lane/final.gds build/imb_lane/imb_lane.lef
build/%/final.gds: build/%/final.def flow/gds.py
	start=$$SECONDS; $(PYTHON) flow/gds.py --def $< --top $* --out $@ \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) $(STREAM_BLOCKS) 2>&1 | tee build/$*/gds.log; \
	  echo "gds of $* took $$((SECONDS - start)) s" | tee -a build/$*/gds.log

# Partition abstract and timing views, from the routed partition
build/imb_lane/abstract.sum: build/imb_lane/final.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(LANE_VIEWS) &: build/imb_lane/abstract.sum
	$(call run_stage,imb_lane,abstract,abstract,,slow)
	$(call run_stage,imb_lane,abstract,abstract,,typ)
	$(call run_stage,imb_lane,abstract,abstract,,fast)

# ECO 1: read data held in scan capture
# Release 1.2 stays buildable from rtl/ and the flow scripts, and the ECO changes its routed
# partition in place. The RTL and bench changes are patches in eco/, applied to copies in
# build/eco1, and flow/eco1.tcl adds the changed cells to the routed partition with every other
# cell where it was. All four partition copies change with it. The top's database stays as
# released, and only its GDS is merged again with the changed partition.
ECO1_LANE := $(ECO1)/imb_lane
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_LANE_VIEWS := $(ECO1_LANE)/imb_lane.lef \
  $(foreach corner,slow typ fast,$(ECO1_LANE)/imb_lane_$(corner).lib $(ECO1_LANE)/imb_lane_$(corner).insertion)
ECO1_SPEF := build/signoff/imb_lane-parasitics/parasitics

# Settings that point the own checks at the ECO's layouts, sign-off runs and benches
ECO1_CHECKS := LANE_LAYOUT=$(ECO1_LANE) TOP_GDS=$(ECO1)/imb/final.gds \
  LANE_SIGNOFF=build/signoff/imb_lane_eco1-full TOP_SIGNOFF=build/signoff/imb_eco1-full CHECKS=$(ECO1) \
  BENCH_DIR=$(ECO1)/tb

.PHONY: eco1 eco1-sources eco1-proof eco1-proof-faults
eco1: build/imb/final.v $(ECO1)/imb/final.def $(ECO1)/imb/final.gds $(ECO1_LANE_VIEWS) $(ECO1_LANE)/synth.v $(ECO1_LANE)/final.v
eco1-sources: $(ECO1)/sources.done

# Copy the RTL and the benches and apply the patches
# The copied file lists name the copied benches.
$(ECO1)/sources.sum: FORCE
	@$(call inputs,$@,$(RTL) $(sort $(wildcard tb/*)) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH))

$(ECO1)/sources.done: $(ECO1)/sources.sum
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)/rtl $(ECO1)/tb
	cp $(RTL) $(ECO1)/rtl/
	cp tb/* $(ECO1)/tb/
	patch -d $(ECO1) -p1 --no-backup-if-mismatch < $(ECO1_RTL_PATCH)
	patch -d $(ECO1) -p1 --no-backup-if-mismatch < $(ECO1_BENCH_PATCH)
	sed -i 's#^tb/#$(ECO1)/tb/#' $(ECO1)/tb/*.f
	touch $@

$(ECO1_RTL): $(ECO1)/sources.done ;

# Synthesize the patched RTL, the reference for equivalence
$(ECO1_LANE)/synth.sum: $(ECO1)/sources.done FORCE
	@$(call inputs,$@,$(ECO1_RTL) constraints/imb_lane.sdc tools/synth_imb_lane.tcl tools/tools.mk)

$(ECO1_LANE)/synth.v: $(ECO1_LANE)/synth.sum
	mkdir -p $(ECO1_LANE)/synth
	$(call synthesize,imb_lane,$@,$(ECO1_LANE)/synth,$(ECO1_RTL)) 2>&1 | tee $(ECO1_LANE)/synth/synth.log

# Extract the released partition with sign-off's rules, which the ECO reads its timing from
$(ECO1)/parasitics.sum: build/imb_lane/final.odb FORCE
	@$(call inputs,$@,build/imb_lane/final.def signoff/imb_lane.toml signoff/imb_lane.limits.toml \
	  constraints/imb_lane.sdc)

$(ECO1_SPEF)/slow_1p08V_125C.spef $(ECO1_SPEF)/fast_1p32V_m40C.spef &: $(ECO1)/parasitics.sum
	$(call signoff_run,imb_lane,--only parasitics,parasitics)

# Change the routed partition
$(ECO1_LANE)/eco.sum: build/imb_lane/final.odb $(ECO1_SPEF)/slow_1p08V_125C.spef FORCE
	@$(call inputs,$@,build/imb_lane/final.odb $(ECO1_SPEF)/slow_1p08V_125C.spef $(ECO1_SPEF)/fast_1p32V_m40C.spef \
	  flow/eco1.tcl flow/eco1_report.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(ECO1_LANE)/final.odb: $(ECO1_LANE)/eco.sum
	start=$$SECONDS; $(call layout_env,imb_lane) BUILD=$(ECO1_LANE) RELEASE_DB=build/imb_lane/final.odb \
	  SPEF_SLOW=$(ECO1_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(ECO1_SPEF)/fast_1p32V_m40C.spef \
	  $(PNR_RUN) flow/eco1.tcl 2>&1 | tee $(ECO1_LANE)/eco.log; \
	  echo "imb_lane eco1 took $$((SECONDS - start)) s" | tee -a $(ECO1_LANE)/eco.log
	for session in $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode),$(corner))); do \
	  IFS=, read mode corner <<< "$$session"; \
	  $(call layout_env,imb_lane) BUILD=$(ECO1_LANE) MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/eco1_report.tcl \
	    > $(ECO1_LANE)/final_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO1_LANE)/final_report_$${mode}_$$corner.log; exit 1; }; \
	  grep -h "^TIMING\|/Y m" $(ECO1_LANE)/final_report_$${mode}_$$corner.log; \
	done

$(ECO1_LANE)/final.def: $(ECO1_LANE)/final.odb ;

$(ECO1_LANE)/final.v: $(ECO1_LANE)/final.odb tools/write_netlist.tcl tools/tools.mk
	$(call write_netlist,$<,$@)

# Stream the changed partition, and the released top with it
$(ECO1_LANE)/final.gds: $(ECO1_LANE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb_lane --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) 2>&1 | tee $(ECO1_LANE)/gds.log

# The top's layout is release 1.2's, copied so that its sign-off compares it with its start.
$(ECO1)/imb/final.def: build/imb/final.def
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@ && echo "eco1: the top's layout is release 1.2's, byte for byte"

$(ECO1)/imb/final.gds: $(ECO1)/imb/final.def $(ECO1_LANE)/final.gds $(ECO1_LANE)/imb_lane.lef flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb --out $@ \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) --lef $(ECO1_LANE)/imb_lane.lef --block $(ECO1_LANE)/final.gds \
	  2>&1 | tee $(ECO1)/imb/gds.log

# Write the changed partition's abstract and timing views, one corner a session
$(ECO1_LANE)/abstract.sum: $(ECO1_LANE)/final.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(ECO1_LANE_VIEWS) &: $(ECO1_LANE)/abstract.sum
	$(foreach corner,slow typ fast,$(call layout_env,imb_lane) BUILD=$(ECO1_LANE) STAGE=abstract CORNER=$(corner) \
	  $(PNR_RUN) flow/abstract.tcl > $(ECO1_LANE)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(ECO1_LANE)/abstract_$(corner).log; exit 1; };)
	cmp build/imb_lane/imb_lane.lef $(ECO1_LANE)/imb_lane.lef \
	  && echo "eco1: the partition's abstract is unchanged" \
	  || echo "eco1: the partition's abstract differs from release 1.2's"

# Prove the patched RTL equal to the frozen RTL with test_mode low
# The equivalence checker proves the synthesized patched RTL equal to the frozen RTL and to the
# patched copy from reset, with scan_en and test_mode low. Both proofs hold in both directions, so
# together they equate the two RTLs there.
eco1_equivalence = $(call check_reset_equivalence,imb_lane,$(ECO1_LANE)/synth.v,$(4)/$(1),$(2),\
  $(EQUIV_LIBERTY_imb_lane),clk,$(ECO1_LANE)/synth,$(3)) > $(4)/$(1).log 2>&1

# Prove one side and give its verdict and time: $(call eco1_side,NAME,SOURCES,TEST_MODE)
eco1_side = echo "eco1 proof: the patched netlist against the $(1) RTL, test_mode $(3)"; start=$$SECONDS; \
  $(call eco1_equivalence,$(1),$(2),$(3),$(ECO1)/proof) \
    || { tail -5 $(ECO1)/proof/$(1).log; echo "eco1 proof: the $(1) side failed"; exit 1; }; \
  tail -1 $(ECO1)/proof/$(1).log; \
  echo "eco1 proof: the $(1) side passed in $$((SECONDS - start)) s"

# Prove the patched netlist against both RTLs
eco1-proof: $(ECO1_LANE)/synth.v
	mkdir -p $(ECO1)/proof
	@$(call eco1_side,frozen,$(RTL),0)
	@$(call eco1_side,patched,$(ECO1_RTL),0)
	@echo "eco1 proof: the patched RTL equals the frozen RTL from reset with scan_en and test_mode low"

# Show the proof failing with test_mode held high, where the frozen read data registers load the
# macro's output in capture and the patched ones hold. The checker must find a difference, not
# merely give no answer, and place it at the read data clock gate of each of the four SRAMs.
eco1-proof-faults: $(ECO1_LANE)/synth.v
	mkdir -p $(ECO1)/faults
	@echo "eco1 faults: the patched netlist against the frozen RTL, test_mode 1"
	@status=0; start=$$SECONDS; \
	  $(call eco1_equivalence,test_mode_high,$(RTL),1,$(ECO1)/faults) || status=$$?; \
	  tail -3 $(ECO1)/faults/test_mode_high.log; \
	  echo "eco1 faults: the checker ended with exit $$status in $$((SECONDS - start)) s"; \
	  test $$status -eq 1 || { echo "eco1 faults: test_mode high did not end as a difference"; exit 1; }
	$(call equivalence_differences,$(ECO1)/faults/test_mode_high) | tee $(ECO1)/faults/differences.txt
	test $$(grep -c '^u_delay\.channel\[[0-3]\]\.u_sram\.u_read_gate\.' $(ECO1)/faults/differences.txt) -eq 4 \
	  -a $$(wc -l < $(ECO1)/faults/differences.txt) -eq 4 \
	  || { echo "eco1 faults: the difference is not at the four read data clock gates alone"; exit 1; }
	@echo "eco1 faults: test_mode high parts the designs at the read data registers' clock gates of all four SRAMs"

# Prove the ECO's partition netlist equal to the patched RTL
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_LANE)/final.v $(ECO1_LANE)/synth.v
	mkdir -p $(ECO1)/netcheck/equiv
	start=$$SECONDS; \
	  $(call check_equivalence,imb_lane,$(ECO1_LANE)/final.v,$(ECO1)/netcheck/equiv/imb_lane,$(ECO1_RTL),$(EQUIV_LIBERTY_imb_lane),$(EQUIV_CLOCKS_imb_lane),,$(ECO1_LANE)) \
	  | tee $(ECO1)/netcheck/equiv/imb_lane.log; \
	  echo "equivalence of the ECO's partition netlist and the patched RTL passed in $$((SECONDS - start)) s"

# ECO 2: spare cells
# ECO 2 adds groups of spare cells, with their inputs tied, to release 1.3's routed partition and top
# in the places of fill cells. The RTL stays release 1.3's, and the bench changes of ECO 2 are a
# patch on ECO 1's bench copy, applied to a copy in build/eco2.
ECO2_BENCH_PATCH := eco/eco2_bench.patch
ECO2_COMMA := ,

.PHONY: eco2-sources
eco2-sources: $(ECO2)/sources.done

# Copy ECO 1's benches and apply ECO 2's patch
$(ECO2)/sources.sum: $(ECO1)/sources.done FORCE
	@$(call inputs,$@,$(sort $(wildcard tb/*)) $(ECO1_BENCH_PATCH) $(ECO2_BENCH_PATCH))

$(ECO2)/sources.done: $(ECO2)/sources.sum
	rm -rf $(ECO2)/tb
	mkdir -p $(ECO2)/tb
	cp $(ECO1)/tb/* $(ECO2)/tb/
	patch -d $(ECO2) -p1 --no-backup-if-mismatch < $(ECO2_BENCH_PATCH)
	sed -i 's#^$(ECO1)/tb/#$(ECO2)/tb/#' $(ECO2)/tb/*.f
	touch $@

# Spare cell plan: each group's mix as role=cell:count, the groups of each level, the greatest
# distance from a standard cell to its nearest group in um, and the fanout of a tie cell
SPARE_CELLS := reg=sg13g2_sdfrbpq_1:1 buf=sg13g2_buf_8:1 mux2=sg13g2_mux2_1:1 xor2=sg13g2_xor2_1:1 \
  aoi21=sg13g2_a21oi_1:1 oai21=sg13g2_o21ai_1:1 nand2=sg13g2_nand2_2:1 nor2=sg13g2_nor2_2:1 \
  inv=sg13g2_inv_2:2 tielo=sg13g2_tielo:3 tiehi=sg13g2_tiehi:1
spare_space := $(eval) $(eval)
SPARE_MIX := $(subst $(spare_space),$(ECO2_COMMA),$(strip $(SPARE_CELLS)))
SPARE_GROUPS_imb_lane := 32
SPARE_GROUPS_imb := 18
SPARE_DISTANCE := 200
SPARE_TIE_FANOUT := 8

ECO2_LANE := $(ECO2)/imb_lane
ECO2_TOP := $(ECO2)/imb
ECO2_LANE_VIEWS := $(ECO2_LANE)/imb_lane.lef \
  $(foreach corner,slow typ fast,$(ECO2_LANE)/imb_lane_$(corner).lib $(ECO2_LANE)/imb_lane_$(corner).insertion)

# Release 1.3's layouts, which ECO 2 starts from: ECO 1's partition and release 1.2's top
eco2_start_imb_lane := $(ECO1_LANE)
eco2_start_imb := build/imb
eco2_release_imb_lane := imb_lane_eco1
eco2_release_imb := imb_eco1
eco2_spef = build/signoff/$(eco2_release_$(1))-parasitics/parasitics/$(2).spef

.PHONY: eco2
eco2: $(ECO2_LANE)/final.v $(ECO2_LANE)/final.gds $(ECO2_LANE_VIEWS) $(ECO2_TOP)/final.v $(ECO2_TOP)/final.gds

# Extract release 1.3's levels with sign-off's rules, which the ECO reads its timing from
$(ECO2)/imb_lane/parasitics.sum: $(ECO1_LANE)/final.def FORCE
$(ECO2)/imb/parasitics.sum: build/imb/final.def $(ECO1)/imb/final.def FORCE
$(ECO2)/%/parasitics.sum:
	@$(call inputs,$@,$(eco2_start_$*)/final.def signoff/$(eco2_release_$*).toml signoff/$*.limits.toml \
	  constraints/$*.sdc)

$(call eco2_spef,imb_lane,slow_1p08V_125C) $(call eco2_spef,imb_lane,fast_1p32V_m40C) &: \
  $(ECO2)/imb_lane/parasitics.sum $(ECO1_LANE)/final.def $(ECO1_LANE_VIEWS) $(ECO1_LANE)/final.gds
	$(call signoff_run,imb_lane_eco1,--only parasitics,parasitics)

$(call eco2_spef,imb,slow_1p08V_125C) $(call eco2_spef,imb,fast_1p32V_m40C) &: \
  $(ECO2)/imb/parasitics.sum $(ECO1)/imb/final.def $(ECO1_LANE_VIEWS)
	$(call signoff_run,imb_eco1,--only parasitics,parasitics)

# Add the spare groups to a routed level: $(call eco2_stage,LEVEL,LANE_VIEWS)
eco2_stage = start=$$SECONDS; \
  $(PYTHON) flow/eco2_place.py --level $(1) --def $(eco2_start_$(1))/final.def \
    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(addprefix --lef ,$(LAYOUT_LEFS) $(3)) \
    --mix $(SPARE_MIX) --groups $(SPARE_GROUPS_$(1)) --out $(ECO2)/$(1)/spare_places.csv \
    | tee $(ECO2)/$(1)/eco_place.log; \
  $(call layout_env,$(1)) BUILD=$(ECO2)/$(1) LANE_VIEWS=$(2) \
  RELEASE_DB=$(eco2_start_$(1))/final.odb SPEF_SLOW=$(call eco2_spef,$(1),slow_1p08V_125C) \
  SPEF_FAST=$(call eco2_spef,$(1),fast_1p32V_m40C) SPARE_PLACES=$(ECO2)/$(1)/spare_places.csv \
  SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) $(PNR_RUN) flow/eco2.tcl 2>&1 | tee $(ECO2)/$(1)/eco.log; \
  echo "$(1) eco2 took $$((SECONDS - start)) s" | tee -a $(ECO2)/$(1)/eco.log

# Time the changed level in every mode at both corners, one session each
eco2_report = for session in $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode),$(corner))); do \
    IFS=, read mode corner <<< "$$session"; \
    $(call layout_env,$(1)) BUILD=$(ECO2)/$(1) LANE_VIEWS=$(2) STAGE=final MODE=$$mode CORNER=$$corner \
      $(PNR_RUN) flow/eco2_report.tcl > $(ECO2)/$(1)/final_report_$${mode}_$$corner.log 2>&1 \
      || { tail -5 $(ECO2)/$(1)/final_report_$${mode}_$$corner.log; exit 1; }; \
    grep -h "^TIMING\|^Spare cells" $(ECO2)/$(1)/final_report_$${mode}_$$corner.log; \
  done

eco2_inputs = $(eco2_start_$(1))/final.odb $(call eco2_spef,$(1),slow_1p08V_125C) \
  $(call eco2_spef,$(1),fast_1p32V_m40C) flow/eco2_place.py flow/def_wiring.py flow/eco2.tcl flow/eco2_report.tcl \
  flow/settings.tcl constraints/$(1).sdc

$(ECO2_LANE)/eco.sum: $(call eco2_inputs,imb_lane) FORCE
	@$(call inputs,$@,$(call eco2_inputs,imb_lane))

$(ECO2_TOP)/eco.sum: $(call eco2_inputs,imb) $(ECO2_LANE_VIEWS) FORCE
	@$(call inputs,$@,$(call eco2_inputs,imb) $(ECO2_LANE_VIEWS))

$(ECO2_LANE)/final.odb: $(ECO2_LANE)/eco.sum
	mkdir -p $(@D)
	$(call eco2_stage,imb_lane,)
	$(call eco2_report,imb_lane,)

$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco.sum
	mkdir -p $(@D)
	$(call eco2_stage,imb,$(ECO2_LANE)/imb_lane,$(ECO2_LANE)/imb_lane.lef)
	$(call eco2_report,imb,$(ECO2_LANE)/imb_lane)

$(ECO2)/%/final.def: $(ECO2)/%/final.odb ;

$(ECO2)/%/final.v: $(ECO2)/%/final.odb tools/write_netlist.tcl tools/tools.mk
	$(call write_netlist,$<,$@)

# Write the changed partition's abstract and timing views, one corner a session
$(ECO2_LANE)/abstract.sum: $(ECO2_LANE)/final.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(ECO2_LANE_VIEWS) &: $(ECO2_LANE)/abstract.sum
	$(foreach corner,slow typ fast,$(call layout_env,imb_lane) BUILD=$(ECO2_LANE) STAGE=abstract CORNER=$(corner) \
	  $(PNR_RUN) flow/abstract.tcl > $(ECO2_LANE)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(ECO2_LANE)/abstract_$(corner).log; exit 1; };)
	cmp $(ECO1_LANE)/imb_lane.lef $(ECO2_LANE)/imb_lane.lef \
	  && echo "eco2: the partition's abstract is release 1.3's" \
	  || echo "eco2: the partition's abstract differs from release 1.3's"

# Stream both levels, the top with the changed partition
$(ECO2_LANE)/final.gds: $(ECO2_LANE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb_lane --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) 2>&1 | tee $(ECO2_LANE)/gds.log

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(ECO2_LANE)/final.gds $(ECO2_LANE)/imb_lane.lef flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb --out $@ \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) --lef $(ECO2_LANE)/imb_lane.lef --block $(ECO2_LANE)/final.gds \
	  2>&1 | tee $(ECO2_TOP)/gds.log

# ECO 3: metal-only fix of the memory test's start
# ECO 3 gives each SRAM an idle edge before the memory test's select rises. The RTL change is a
# patch on release 1.4's RTL (ECO 1's copy), and the bench changes a patch on ECO 2's bench copy,
# both applied to copies in build/eco3. flow/eco3.tcl builds the new logic from release 1.4's spare
# cells in the routed partition and redraws only metal and vias. The top's layout stays release
# 1.4's, and its GDS is merged again with the changed partition.
ECO3_RTL_PATCH := eco/eco3_rtl.patch
ECO3_BENCH_PATCH := eco/eco3_bench.patch
ECO3_RTL := $(patsubst rtl/%,$(ECO3)/rtl/%,$(RTL))
ECO3_LANE := $(ECO3)/imb_lane
ECO3_TOP := $(ECO3)/imb
ECO3_LANE_VIEWS := $(ECO3_LANE)/imb_lane.lef \
  $(foreach corner,slow typ fast,$(ECO3_LANE)/imb_lane_$(corner).lib $(ECO3_LANE)/imb_lane_$(corner).insertion)

# Drive the ownership branch to the four gates through a spare buffer beside the register (engine),
# or from the register alone (none)
ECO3_BUFFER := engine

.PHONY: eco3 eco3-sources
eco3: $(ECO3_LANE)/final.v $(ECO3_LANE)/final.gds $(ECO3_LANE_VIEWS) $(ECO3_LANE)/synth.v \
  $(ECO3_TOP)/final.v $(ECO3_TOP)/final.def $(ECO3_TOP)/final.gds
eco3-sources: $(ECO3)/sources.done

# Copy release 1.4's RTL and benches and apply ECO 3's patches
$(ECO3)/sources.sum: $(ECO1)/sources.done $(ECO2)/sources.done FORCE
	@$(call inputs,$@,$(RTL) $(sort $(wildcard tb/*)) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) \
	  $(ECO2_BENCH_PATCH) $(ECO3_RTL_PATCH) $(ECO3_BENCH_PATCH))

$(ECO3)/sources.done: $(ECO3)/sources.sum
	rm -rf $(ECO3)/rtl $(ECO3)/tb
	mkdir -p $(ECO3)/rtl $(ECO3)/tb
	cp $(ECO1)/rtl/* $(ECO3)/rtl/
	cp $(ECO2)/tb/* $(ECO3)/tb/
	patch -d $(ECO3) -p1 --no-backup-if-mismatch < $(ECO3_RTL_PATCH)
	patch -d $(ECO3) -p1 --no-backup-if-mismatch < $(ECO3_BENCH_PATCH)
	sed -i 's#^$(ECO2)/tb/#$(ECO3)/tb/#' $(ECO3)/tb/*.f
	touch $@

$(ECO3_RTL): $(ECO3)/sources.done ;

# Synthesize the patched partition, the reference for the ECO's equivalence
$(ECO3_LANE)/synth.sum: $(ECO3)/sources.done FORCE
	@$(call inputs,$@,$(ECO3_RTL) constraints/imb_lane.sdc tools/synth_imb_lane.tcl tools/tools.mk)

$(ECO3_LANE)/synth.v: $(ECO3_LANE)/synth.sum
	mkdir -p $(ECO3_LANE)/synth
	$(call synthesize,imb_lane,$@,$(ECO3_LANE)/synth,$(ECO3_RTL)) 2>&1 | tee $(ECO3_LANE)/synth/synth.log

# Extract release 1.4's partition with sign-off's rules, which the ECO reads its timing from
eco3_spef = build/signoff/imb_lane_eco2-parasitics/parasitics/$(1).spef

$(ECO3)/parasitics.sum: $(ECO2_LANE)/final.def FORCE
	@$(call inputs,$@,$(ECO2_LANE)/final.def signoff/imb_lane_eco2.toml signoff/imb_lane.limits.toml \
	  constraints/imb_lane.sdc)

$(call eco3_spef,slow_1p08V_125C) $(call eco3_spef,fast_1p32V_m40C) &: \
  $(ECO3)/parasitics.sum $(ECO2_LANE)/final.def $(ECO2_LANE_VIEWS) $(ECO2_LANE)/final.gds
	$(call signoff_run,imb_lane_eco2,--only parasitics,parasitics)

eco3_inputs := $(ECO2_LANE)/final.odb $(call eco3_spef,slow_1p08V_125C) $(call eco3_spef,fast_1p32V_m40C) \
  flow/eco3.tcl flow/eco3_report.tcl flow/settings.tcl constraints/imb_lane.sdc

$(ECO3_LANE)/eco.sum: $(eco3_inputs) FORCE
	@$(call inputs,$@,$(eco3_inputs))

# Change the routed partition, then time it in every mode at both corners, one session each
$(ECO3_LANE)/final.odb: $(ECO3_LANE)/eco.sum
	mkdir -p $(@D)
	start=$$SECONDS; $(call layout_env,imb_lane) BUILD=$(ECO3_LANE) RELEASE_DB=$(ECO2_LANE)/final.odb \
	  SPEF_SLOW=$(call eco3_spef,slow_1p08V_125C) SPEF_FAST=$(call eco3_spef,fast_1p32V_m40C) \
	  ECO3_BUFFER=$(ECO3_BUFFER) $(PNR_RUN) flow/eco3.tcl 2>&1 | tee $(ECO3_LANE)/eco.log; \
	  echo "imb_lane eco3 took $$((SECONDS - start)) s" | tee -a $(ECO3_LANE)/eco.log
	for session in $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode),$(corner))); do \
	  IFS=, read mode corner <<< "$$session"; \
	  $(call layout_env,imb_lane) BUILD=$(ECO3_LANE) STAGE=final MODE=$$mode CORNER=$$corner \
	    $(PNR_RUN) flow/eco3_report.tcl > $(ECO3_LANE)/final_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO3_LANE)/final_report_$${mode}_$$corner.log; exit 1; }; \
	  grep -h "^TIMING\|^ENABLE\|^Spare cells" $(ECO3_LANE)/final_report_$${mode}_$$corner.log; \
	done

$(ECO3_LANE)/final.def: $(ECO3_LANE)/final.odb ;

$(ECO3_LANE)/final.v: $(ECO3_LANE)/final.odb tools/write_netlist.tcl tools/tools.mk
	$(call write_netlist,$<,$@)

# Write the changed partition's abstract and timing views, one corner a session
$(ECO3_LANE)/abstract.sum: $(ECO3_LANE)/final.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(ECO3_LANE_VIEWS) &: $(ECO3_LANE)/abstract.sum
	$(foreach corner,slow typ fast,$(call layout_env,imb_lane) BUILD=$(ECO3_LANE) STAGE=abstract CORNER=$(corner) \
	  $(PNR_RUN) flow/abstract.tcl > $(ECO3_LANE)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(ECO3_LANE)/abstract_$(corner).log; exit 1; };)
	cmp $(ECO2_LANE)/imb_lane.lef $(ECO3_LANE)/imb_lane.lef
	@echo "eco3: the partition's abstract is release 1.4's, byte for byte"

# Stream the partition
$(ECO3_LANE)/final.gds: $(ECO3_LANE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb_lane --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) 2>&1 | tee $(ECO3_LANE)/gds.log

# Keep release 1.4's top, and merge its GDS again with the changed partition
$(ECO3_TOP)/final.def: $(ECO2_TOP)/final.def
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@ && echo "eco3: the top's layout is release 1.4's, byte for byte"

$(ECO3_TOP)/final.v: $(ECO2_TOP)/final.v
	mkdir -p $(@D)
	cp $< $@

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/final.def $(ECO3_LANE)/final.gds $(ECO3_LANE)/imb_lane.lef flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb --out $@ \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) --lef $(ECO3_LANE)/imb_lane.lef --block $(ECO3_LANE)/final.gds \
	  2>&1 | tee $(ECO3_TOP)/gds.log

# Prove ECO 3's partition netlist equal to the patched RTL
.PHONY: eco3-equiv
eco3-equiv: $(ECO3_LANE)/final.v $(ECO3_LANE)/synth.v
	mkdir -p $(ECO3)/netcheck/equiv
	start=$$SECONDS; \
	  $(call check_equivalence,imb_lane,$(ECO3_LANE)/final.v,$(ECO3)/netcheck/equiv/imb_lane,$(ECO3_RTL),$(EQUIV_LIBERTY_imb_lane),$(EQUIV_CLOCKS_imb_lane),,$(ECO3_LANE)) \
	  | tee $(ECO3)/netcheck/equiv/imb_lane.log; \
	  echo "equivalence of ECO 3's partition netlist and release 1.5's RTL passed in $$((SECONDS - start)) s"

# Prove that ECO 3's RTL patch changes nothing but the SRAMs' idle edges
# The proof compares the two SRAM wrappers from reset with every input free and the macro pins as
# outputs. ECO3_FAULTS pairs each patch in formal/faults, made on release 1.5's
# copy, with the check that must fail on it.
ECO3_FAULTS := select_hold_replaced:edges_kept read_gate_term:read_gate_equal \
  select_widened:edge_pins_equal
ECO3_PROOF_FILES := formal/eco3.sby formal/eco3_harness.sv formal/sram_macro_stub.sv \
  formal/clock_gate_cell.sv formal/proof_clock.v
SBY ?= sby

.PHONY: eco3-proof eco3-proof-faults

# Rename release 1.4's wrapper, so that both releases elaborate in one design
$(ECO3)/release14/sram_256x32_release14.sv: $(ECO1)/rtl/sram_256x32.sv
	mkdir -p $(@D)
	sed 's/^module sram_256x32 (/module sram_256x32_release14 (/' $< > $@
	grep -q '^module sram_256x32_release14 (' $@

# Run one task of the proof on a copy of release 1.5's RTL and show its progress:
# $(call eco3_sby,RTL,FOLDER,TASK)
eco3_sby = RELEASE14=$(ECO3)/release14 RELEASE15=$(1) $(SBY) -f formal/eco3.sby -d $(2) $(3) 2>&1 \
  | tee $(2).log | grep --line-buffered -E "Trying induction|Reached cover|returned|successful|failed assertion|counterexample|DONE" \
  | sed -u "s/^SBY [0-9:]* \[[^]]*\] /eco3 $(3): /" || true

# Check that the releases differ in the wrapper and in the delay line's new port connection alone
eco3-proof: $(ECO3)/sources.done $(ECO3)/release14/sram_256x32_release14.sv $(ECO3_PROOF_FILES)
	mkdir -p $(ECO3)/proof
	@changed=$$({ diff -rq $(ECO1)/rtl $(ECO3)/rtl || true; } | sed 's#^Files .*/\([^/ ]*\) differ$$#\1#' | sort | xargs); \
	  test "$$changed" = "lane_delay.sv sram_256x32.sv" \
	  || { echo "eco3 proof: the releases differ in $$changed"; exit 1; }
	@diff $(ECO1)/rtl/lane_delay.sv $(ECO3)/rtl/lane_delay.sv | grep '^[<>]' > $(ECO3)/proof/lane_delay.diff || true
	@test "$$(cat $(ECO3)/proof/lane_delay.diff)" = ">       .bist_owns_memory(mbist_owns_memory)," \
	  || { cat $(ECO3)/proof/lane_delay.diff; echo "eco3 proof: the delay line changes beyond the port connection"; exit 1; }
	@echo "eco3 proof: the releases differ in the SRAM wrapper and in one port connection of the delay line"
	@for task in prove cover; do \
	  echo "eco3 proof: $$task, release 1.5's SRAM wrapper against release 1.4's"; start=$$SECONDS; \
	  $(call eco3_sby,$(ECO3)/rtl,$(ECO3)/proof/$$task,$$task); \
	  grep -q "\] DONE (PASS, rc=0)$$" $(ECO3)/proof/$$task.log \
	    || { tail -5 $(ECO3)/proof/$$task.log; echo "eco3 proof: $$task did not pass"; exit 1; }; \
	  echo "eco3 proof: $$task passed in $$((SECONDS - start)) s"; \
	done
	@grep -q "successful proof by k-induction" $(ECO3)/proof/prove.log \
	  || { echo "eco3 proof: the proof is not by induction"; exit 1; }
	@echo "eco3 proof: PASS, release 1.5's SRAM wrapper equals release 1.4's in every port and register, and its macro gets only extra idle edges with A_BIST_EN low"

# Show the proof failing with a counterexample on each fault, at the check named for it
# Putting the new term in place of select_hold drops the idle edge after each change of the select,
# the term in the read data gate reloads read_data at the hand-over, and the term in A_BIST_EN selects
# the BIST port two edges early. A term added to the macro's gate alone cannot fail the proof,
# because it opens the gate only where release 1.4's enable is low, and there neither port is
# enabled and the select is low.
eco3-proof-faults: $(ECO3)/sources.done $(ECO3)/release14/sram_256x32_release14.sv $(ECO3_PROOF_FILES) \
  $(foreach fault,$(ECO3_FAULTS),formal/faults/$(firstword $(subst :, ,$(fault))).patch)
	mkdir -p $(ECO3)/faults
	@for fault in $(ECO3_FAULTS); do \
	  name=$${fault%%:*}; check=$${fault##*:}; \
	  rm -rf $(ECO3)/faults/$$name; mkdir -p $(ECO3)/faults/$$name; \
	  cp -r $(ECO3)/rtl $(ECO3)/faults/$$name/rtl; \
	  patch -d $(ECO3)/faults/$$name -p1 --no-backup-if-mismatch -s < formal/faults/$$name.patch; \
	  echo "eco3 faults: $$name, expecting $$check to fail"; start=$$SECONDS; \
	  $(call eco3_sby,$(ECO3)/faults/$$name/rtl,$(ECO3)/faults/$$name/proof,prove); \
	  echo "eco3 faults: $$name ended in $$((SECONDS - start)) s"; \
	  grep -q "\] DONE (FAIL, rc=2)$$" $(ECO3)/faults/$$name/proof.log \
	    && grep -q "counterexample trace" $(ECO3)/faults/$$name/proof.log \
	    || { tail -5 $(ECO3)/faults/$$name/proof.log; echo "eco3 faults: $$name did not fail with a counterexample"; exit 1; }; \
	  grep -q "failed assertion eco3_harness\.$$check " $(ECO3)/faults/$$name/proof.log \
	    || { echo "eco3 faults: $$name failed, but not at $$check"; exit 1; }; \
	done
	@echo "eco3 faults: every fault fails the proof with a counterexample at its check"

# ECO 4: decap cells
# ECO 4 puts decap cells in the places of fill cells on release 1.5's routed partition and top.
# flow/eco4.tcl exchanges the fill cells that each level's list of places names, fills the gaps
# again and routes nothing: every other cell, pin and wire stays as released. The RTL and benches
# stay release 1.5's, and the top reads the changed partition's views.
ECO4 := build/eco4
ECO4_LANE := $(ECO4)/imb_lane
ECO4_TOP := $(ECO4)/imb
ECO4_LANE_VIEWS := $(ECO4_LANE)/imb_lane.lef \
  $(foreach corner,slow typ fast,$(ECO4_LANE)/imb_lane_$(corner).lib $(ECO4_LANE)/imb_lane_$(corner).insertion)

# Release 1.5's layouts, which ECO 4 starts from: ECO 3's partition and release 1.4's top
eco4_start_imb_lane := $(ECO3_LANE)
eco4_start_imb := $(ECO2_TOP)

.PHONY: eco4
eco4: $(ECO4_LANE)/final.v $(ECO4_LANE)/final.gds $(ECO4_LANE_VIEWS) $(ECO4_TOP)/final.v $(ECO4_TOP)/final.gds

# Decap places in each level's fill, and the trial of the rule that chooses them
DECAP_TRIAL := $(ECO4)/decap_trial
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The platform's fill list, decap cells included, for the trial of the stock filler step
DECAP_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8

# Levels whose trials also run the kit's Metal1 rules on a GDS; the top's die takes far longer
DECAP_KLAYOUT_LEVELS := imb_lane
KLAYOUT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

eco4_lefs_imb := $(ECO3_LANE)/imb_lane.lef
eco4_views_imb := $(ECO3_LANE)/imb_lane
eco4_blocks_imb := --lef $(ECO3_LANE)/imb_lane.lef --block $(ECO3_LANE)/final.gds

.PHONY: decap-places decap-trial decap-rule-faults
decap-places: $(ECO4)/imb_lane/decap_places.csv $(ECO4)/imb/decap_places.csv

# Choose the decap places of a level: $(call eco4_place,LEVEL,LIST,OPTIONS)
eco4_place = $(PYTHON) flow/eco4_place.py --level $(1) --def $(eco4_start_$(1))/final.def \
  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS) $(eco4_lefs_$(1))) --out $(2) $(3)

# The release's layouts are read as they stand and enter by their sums alone, so that ECO 4 never
# starts the earlier ECOs again; run make eco2 eco3 first in a new build folder.
$(ECO4)/%/decap_places.sum: FORCE
	@$(call inputs,$@,$(eco4_start_$*)/final.def $(eco4_lefs_$*) flow/eco4_place.py flow/def_wiring.py)

$(ECO4)/%/decap_places.csv: $(ECO4)/%/decap_places.sum
	$(call eco4_place,$*,$@,) | tee $(ECO4)/$*/decap_places.log

# Place lists of the trial: every fill run filled with decap cells, near wires or not, and one decap
# against the rule, the check's bad input
$(DECAP_TRIAL)/%/blind.csv: $(ECO4)/%/decap_places.sum
	mkdir -p $(@D)
	$(call eco4_place,$*,$@,--no-rule) | tee $(@D)/blind.log

$(DECAP_TRIAL)/%/fault.csv: $(ECO4)/%/decap_places.sum
	mkdir -p $(@D)
	$(call eco4_place,$*,$@,--against-rule 1) | tee $(@D)/fault.log

# Run the router's checks on a database: $(call decap_check,LEVEL,DATABASE,REPORT)
decap_check = $(call layout_env,$(1)) THREADS=4 BUILD=$(dir $(3)) LANE_VIEWS=$(eco4_views_$(1)) CHECK_DB=$(2) \
  CHECK_REPORT=$(3) $(PNR_RUN) flow/drc_check.tcl > $(basename $(3)).log 2>&1 \
  || { tail -20 $(basename $(3)).log; exit 1; }; \
  grep -h "Number of violations\|check_drc:" $(basename $(3)).log

# Run the kit's Metal1 rules on a GDS: $(call decap_klayout,GDS,TOP,FOLDER)
# The deck exits 1 both on markers and on a fault of its own, so its last lines tell them apart.
decap_klayout = rm -rf $(3); mkdir -p $(3); \
  $(PYTHON_EXE) $(KLAYOUT_DRC) --path=$(1) --topcell=$(2) --table=metal1 --no_feol --no_density --mp=4 \
    --run_dir=$(3) > $(3)/deck.log 2>&1 || true; \
  grep -q "DRC Check Passed\|Violations were detected" $(3)/deck.log \
    || { tail -20 $(3)/deck.log; echo "decap trial: the Metal1 deck gave no result on $(1)"; exit 1; }; \
  test $$(ls $(3)/*.lyrdb | wc -l) -eq 1 || { echo "decap trial: no single report in $(3)"; exit 1; }; \
  mv $(3)/*.lyrdb $(3)/metal1.lyrdb; grep -h "Check Passed\|Violated rules" $(3)/deck.log

# Baseline: the checks on the unchanged release
$(DECAP_TRIAL)/%/release.sum: FORCE
	@$(call inputs,$@,$(eco4_start_$*)/final.odb $(if $(filter $*,$(DECAP_KLAYOUT_LEVELS)),$(eco4_start_$*)/final.gds) \
	  flow/drc_check.tcl)

$(DECAP_TRIAL)/%/release/drc.rpt: $(DECAP_TRIAL)/%/release.sum
	mkdir -p $(@D)
	$(call decap_check,$*,$(eco4_start_$*)/final.odb,$@)
	$(if $(filter $*,$(DECAP_KLAYOUT_LEVELS)),$(call decap_klayout,$(eco4_start_$*)/final.gds,$*,$(@D)/klayout))

# Fill a copy of a routed level and list its new markers by rule and cause:
# $(call decap_trial,LEVEL,VARIANT,PLACE_LIST,EXPECT), the list empty for the stock filler step
decap_trial = folder=$(DECAP_TRIAL)/$(1)/$(2); rm -rf $$folder; mkdir -p $$folder; start=$$SECONDS; \
  echo "decap trial: $(1), $(2)"; \
  $(call layout_env,$(1)) THREADS=4 BUILD=$$folder LANE_VIEWS=$(eco4_views_$(1)) \
    RELEASE_DB=$(eco4_start_$(1))/final.odb DECAP_PLACES=$(3) DECAP_FILL_CELLS="$(DECAP_FILL_CELLS)" \
    $(PNR_RUN) flow/decap_trial.tcl > $$folder/trial.log 2>&1 || { tail -20 $$folder/trial.log; exit 1; }; \
  grep "^Decap cells\|^Spacer cells\|DPL-0001" $$folder/trial.log; \
  $(call decap_check,$(1),$$folder/trial.odb,$$folder/drc.rpt); \
  $(if $(filter $(1),$(DECAP_KLAYOUT_LEVELS)), \
    $(PYTHON_EXE) flow/gds.py --def $$folder/trial.def --top $(1) --out $$folder/trial.gds \
      --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
      $(addprefix --gds ,$(STREAM_GDS)) $(eco4_blocks_$(1)) > $$folder/gds.log 2>&1 \
      || { tail -20 $$folder/gds.log; exit 1; }; \
    $(call decap_klayout,$$folder/trial.gds,$(1),$$folder/klayout);) \
  $(PYTHON) flow/decap_trial.py --name "$(1) $(2)" --def $$folder/trial.def --tech-lef $(TECH_LEF) \
    $(addprefix --lef ,$(LAYOUT_LEFS) $(eco4_lefs_$(1))) \
    --router $$folder/drc.rpt $(DECAP_TRIAL)/$(1)/release/drc.rpt \
    --router $$folder/drc_cells.rpt $(DECAP_TRIAL)/$(1)/release/drc_cells.rpt \
    $(if $(filter $(1),$(DECAP_KLAYOUT_LEVELS)),--klayout $$folder/klayout/metal1.lyrdb \
      $(DECAP_TRIAL)/$(1)/release/klayout/metal1.lyrdb) \
    --expect $(4) | tee $$folder/summary.txt; \
  echo "decap trial: $(1), $(2) took $$((SECONDS - start)) s"

DECAP_TRIAL_LEVELS := imb_lane imb
decap_trial_inputs = $(DECAP_TRIAL)/$(1)/release/drc.rpt $(DECAP_TRIAL)/$(1)/blind.csv \
  $(ECO4)/$(1)/decap_places.csv flow/decap_trial.tcl flow/decap_trial.py flow/drc_check.tcl flow/gds.py

# The stock filler step, the decap cells of every fill run, which must show markers, and the rule's
# places, which must show none
decap-trial: $(foreach level,$(DECAP_TRIAL_LEVELS),$(call decap_trial_inputs,$(level)))
	$(foreach level,$(DECAP_TRIAL_LEVELS),\
	  $(call decap_trial,$(level),stock,,any); \
	  $(call decap_trial,$(level),blind,$(DECAP_TRIAL)/$(level)/blind.csv,markers); \
	  $(call decap_trial,$(level),rule,$(ECO4)/$(level)/decap_places.csv,clean);)
	@echo "decap trial: the rule's places add no marker at $(DECAP_TRIAL_LEVELS)"

# A decap under a routed Metal1 wire must fail the trial's check
# Make goes on past the trial's failure, and the summary then shows whether its check failed, since
# a trial that stops earlier writes no summary.
decap-rule-faults: $(DECAP_TRIAL)/imb_lane/release/drc.rpt $(DECAP_TRIAL)/imb_lane/fault.csv \
  flow/decap_trial.tcl flow/decap_trial.py flow/drc_check.tcl
	@echo "decap faults: one decap against the rule in release 1.5's partition"
	-$(call decap_trial,imb_lane,fault,$(DECAP_TRIAL)/imb_lane/fault.csv,clean)
	test -s $(DECAP_TRIAL)/imb_lane/fault/summary.txt \
	  || { echo "decap faults: the trial stopped before its check"; exit 1; }
	grep -q "^trial: FAIL" $(DECAP_TRIAL)/imb_lane/fault/summary.txt \
	  || { echo "decap faults: the check passed a decap against the rule"; exit 1; }
	grep -q "decap against a routed wire\|decap against a via landing" $(DECAP_TRIAL)/imb_lane/fault/summary.txt \
	  || { echo "decap faults: the new markers do not name the wire beside the decap"; exit 1; }
	@echo "decap faults: the check fails on the decap against the rule"


# Exchange fill for decaps on a routed level: $(call eco4_stage,LEVEL)
eco4_stage = start=$$SECONDS; \
  $(call layout_env,$(1)) BUILD=$(ECO4)/$(1) RELEASE_DB=$(eco4_start_$(1))/final.odb \
    DECAP_PLACES=$(ECO4)/$(1)/decap_places.csv $(PNR_RUN) flow/eco4.tcl 2>&1 | tee $(ECO4)/$(1)/eco.log; \
  echo "$(1) eco4 took $$((SECONDS - start)) s" | tee -a $(ECO4)/$(1)/eco.log

# Time the changed level in every mode at both corners, one session each
eco4_report = for session in $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode),$(corner))); do \
    IFS=, read mode corner <<< "$$session"; \
    $(call layout_env,$(1)) BUILD=$(ECO4)/$(1) LANE_VIEWS=$(2) STAGE=final MODE=$$mode CORNER=$$corner \
      $(PNR_RUN) flow/eco4_report.tcl > $(ECO4)/$(1)/final_report_$${mode}_$$corner.log 2>&1 \
      || { tail -5 $(ECO4)/$(1)/final_report_$${mode}_$$corner.log; exit 1; }; \
    grep -h "^TIMING\|^Decap cells" $(ECO4)/$(1)/final_report_$${mode}_$$corner.log; \
  done

eco4_inputs = $(eco4_start_$(1))/final.odb $(ECO4)/$(1)/decap_places.csv flow/eco4.tcl flow/eco4_report.tcl \
  flow/settings.tcl constraints/$(1).sdc

$(ECO4_LANE)/eco.sum: $(call eco4_inputs,imb_lane) FORCE
	@$(call inputs,$@,$(call eco4_inputs,imb_lane))

$(ECO4_TOP)/eco.sum: $(call eco4_inputs,imb) $(ECO4_LANE_VIEWS) FORCE
	@$(call inputs,$@,$(call eco4_inputs,imb) $(ECO4_LANE_VIEWS))

$(ECO4_LANE)/final.odb: $(ECO4_LANE)/eco.sum
	mkdir -p $(@D)
	$(call eco4_stage,imb_lane)
	$(call eco4_report,imb_lane,)

$(ECO4_TOP)/final.odb: $(ECO4_TOP)/eco.sum
	mkdir -p $(@D)
	$(call eco4_stage,imb)
	$(call eco4_report,imb,$(ECO4_LANE)/imb_lane)

$(ECO4)/%/final.def: $(ECO4)/%/final.odb ;

$(ECO4)/%/final.v: $(ECO4)/%/final.odb tools/write_netlist.tcl tools/tools.mk
	$(call write_netlist,$<,$@)

# Write the changed partition's abstract and timing views, one corner a session
$(ECO4_LANE)/abstract.sum: $(ECO4_LANE)/final.odb FORCE
	@$(call inputs,$@,$< flow/abstract.tcl flow/settings.tcl constraints/imb_lane.sdc)

$(ECO4_LANE_VIEWS) &: $(ECO4_LANE)/abstract.sum
	$(foreach corner,slow typ fast,$(call layout_env,imb_lane) BUILD=$(ECO4_LANE) STAGE=abstract CORNER=$(corner) \
	  $(PNR_RUN) flow/abstract.tcl > $(ECO4_LANE)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(ECO4_LANE)/abstract_$(corner).log; exit 1; };)
	cmp $(ECO3_LANE)/imb_lane.lef $(ECO4_LANE)/imb_lane.lef \
	  && echo "eco4: the partition's abstract is release 1.5's, byte for byte" \
	  || echo "eco4: the partition's abstract differs from release 1.5's"

# Stream both levels, the top with the changed partition
$(ECO4_LANE)/final.gds: $(ECO4_LANE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb_lane --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) 2>&1 | tee $(ECO4_LANE)/gds.log

$(ECO4_TOP)/final.gds: $(ECO4_TOP)/final.def $(ECO4_LANE)/final.gds $(ECO4_LANE)/imb_lane.lef flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top imb --out $@ \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) \
	  $(addprefix --gds ,$(STREAM_GDS)) --lef $(ECO4_LANE)/imb_lane.lef --block $(ECO4_LANE)/final.gds \
	  2>&1 | tee $(ECO4_TOP)/gds.log

# Show the stage's checks failing on bad places lists, in a folder of their own
# The first list puts decaps on the first 200 fill cells that the places list left out, most of them
# under routed Metal1, and the router's check must find them. The second takes a spare cell for fill.
.PHONY: eco4-faults
eco4-faults: $(ECO4_LANE)/decap_places.csv $(ECO3_LANE)/final.def $(ECO3_LANE)/final.odb flow/eco4.tcl
	mkdir -p $(ECO4)/faults/wires $(ECO4)/faults/logic
	awk 'FNR == NR { if (FNR > 1) { split($$0, fields, ","); split(fields[6], names, " "); for (i in names) kept[names[i]] = 1 }; next } \
	  $$3 == "sg13g2_fill_8" && $$8 == "PLACED" && !($$2 in kept) && count < 200 \
	  { printf "fault_decap%d,sg13g2_decap_8,%s,%s,%s,%s\n", count++, $$10, $$11, $$13, $$2 }' \
	  $(ECO4_LANE)/decap_places.csv $(ECO3_LANE)/final.def > $(ECO4)/faults/wires/places.body
	{ echo "name,master,x,y,orient,removed"; cat $(ECO4)/faults/wires/places.body; } > $(ECO4)/faults/wires/decap_places.csv
	test $$(wc -l < $(ECO4)/faults/wires/places.body) -eq 200
	{ head -1 $(ECO4_LANE)/decap_places.csv; sed -n 2p $(ECO4_LANE)/decap_places.csv | sed 's/,[^,]*$$/,spare_g00_inv0/'; } \
	  > $(ECO4)/faults/logic/decap_places.csv
	@for fault in wires:"the decaps added router findings" logic:"spare_g00_inv0 under .* is a sg13g2_inv_2, not a fill cell"; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  echo "eco4 faults: $$name, expecting the stage to stop"; \
	  if $(call layout_env,imb_lane) BUILD=$(ECO4)/faults/$$name RELEASE_DB=$(ECO3_LANE)/final.odb \
	    DECAP_PLACES=$(ECO4)/faults/$$name/decap_places.csv $(PNR_RUN) flow/eco4.tcl > $(ECO4)/faults/$$name/eco.log 2>&1; then \
	    echo "eco4 faults: the stage passed the $$name list"; exit 1; fi; \
	  grep -h "^Router's findings after" $(ECO4)/faults/$$name/eco.log || true; \
	  grep -q "$$message" $(ECO4)/faults/$$name/eco.log \
	    || { tail -5 $(ECO4)/faults/$$name/eco.log; echo "eco4 faults: $$name stopped for another reason"; exit 1; }; \
	  test ! -f $(ECO4)/faults/$$name/final.odb || { echo "eco4 faults: $$name wrote a database"; exit 1; }; \
	done
	@echo "eco4 faults: the stage stops on decaps over routed Metal1 and on a logic cell taken for fill"

# The memory test started while the partitions are awake and their SRAMs are quiet
# Release 1.5's RTL must pass the partition's and the top's runs. Release 1.4's RTL is the bad input:
# each bench must stop on the SRAM's rule for a change of A_BIST_EN there and show the missing edge
# in the SRAM edge monitor, and a pass or any other failure fails the target. Run the netlist target
# with ECO 3's layouts named, as make signoff does, so that it takes release 1.5's partition.
AWAKE := $(ECO3)/awake
awake_rtl = $(call $(if $(filter lane,$(2)),simulate_4state_lane,simulate_4state),$(1),mbist +awake_start,$(AWAKE))

.PHONY: sim-mbist-awake
sim-mbist-awake: BENCH_DIR := $(ECO3)/tb
sim-mbist-awake: $(ECO3)/sources.done
	mkdir -p $(AWAKE)
	for level in lane top; do \
	  echo "awake start, $$level bench, release 1.5's RTL"; \
	  if [ $$level = lane ]; then \
	    $(call awake_rtl,$(ECO3_RTL),lane) > $(AWAKE)/$${level}_rtl_1_5.log 2>&1 || true; \
	  else \
	    $(call awake_rtl,$(ECO3_RTL),top) > $(AWAKE)/$${level}_rtl_1_5.log 2>&1 || true; \
	  fi; \
	  tail -1 $(AWAKE)/$${level}_rtl_1_5.log | grep -qx "BENCH PASS" \
	    || { tail -20 $(AWAKE)/$${level}_rtl_1_5.log; echo "awake start: the $$level bench fails on release 1.5's RTL"; exit 1; }; \
	  grep -h "^scoreboard: mbist_done\|^mbist: " $(AWAKE)/$${level}_rtl_1_5.log | tail -2; \
	  echo "awake start, $$level bench, release 1.4's RTL, which must fail"; \
	  if [ $$level = lane ]; then \
	    $(call awake_rtl,$(ECO1_RTL),lane) > $(AWAKE)/$${level}_rtl_1_4.log 2>&1 || true; \
	  else \
	    $(call awake_rtl,$(ECO1_RTL),top) > $(AWAKE)/$${level}_rtl_1_4.log 2>&1 || true; \
	  fi; \
	  ! tail -1 $(AWAKE)/$${level}_rtl_1_4.log | grep -qx "BENCH PASS" \
	    || { echo "awake start: the $$level bench passes on release 1.4's RTL"; exit 1; }; \
	  grep -m1 "^SRAM FAIL.*the last edge before A_BIST_EN rose" $(AWAKE)/$${level}_rtl_1_4.log \
	    || { tail -20 $(AWAKE)/$${level}_rtl_1_4.log; echo "awake start: release 1.4's RTL failed for another reason"; exit 1; }; \
	  grep -m1 "SRAM [0-3] at m + 6 (edge [0-9]*, m = [0-9]*): no edge" $(AWAKE)/$${level}_rtl_1_4.log \
	    || { echo "awake start: the SRAM edge monitor let release 1.4's missing edge at m + 6 pass"; exit 1; }; \
	done
	@echo "awake start: both benches pass on release 1.5's RTL and stop on release 1.4's RTL at the SRAM's select rule and the edge monitor"

# The same runs on the final netlists, each register cell checked for unknown values
.PHONY: sim-mbist-awake-netlist
sim-mbist-awake-netlist: BENCH_DIR := $(ECO3)/tb
sim-mbist-awake-netlist: $(ECO3)/sources.done netsim-cells
	$(call netsim_run,lane_awake,rtl/imb_pkg.sv $(LANE_LAYOUT)/final.v -f $(BENCH_DIR)/lane_bench.f,lane_tb,+test=mbist +awake_start +period_ns=6.25,BENCH PASS,imb_lane)
	$(call netsim_run,top_awake,rtl/imb_pkg.sv $(NETSIM_NETLISTS) -f $(BENCH_DIR)/bench.f,imb_tb,+test=mbist +awake_start +period_ns=6.25,BENCH PASS,imb)
	@echo "awake start: both benches pass on the netlists of $(LANE_LAYOUT) and $(TOP_LAYOUT)"

# Settings that point the own checks at ECO 2's layouts, sign-off runs and benches
ECO2_CHECKS := LANE_LAYOUT=$(ECO2_LANE) TOP_LAYOUT=$(ECO2_TOP) TOP_GDS=$(ECO2_TOP)/final.gds \
  LANE_SIGNOFF=build/signoff/imb_lane_eco2-full TOP_SIGNOFF=build/signoff/imb_eco2-full CHECKS=$(ECO2) \
  BENCH_DIR=$(ECO2)/tb

# Settings that point the own checks at ECO 3's layouts, sign-off runs and benches
# The top's layout is release 1.4's, and its GDS is merged with ECO 3's partition.
ECO3_CHECKS := LANE_LAYOUT=$(ECO3_LANE) TOP_LAYOUT=$(ECO2_TOP) TOP_GDS=$(ECO3_TOP)/final.gds \
  LANE_SIGNOFF=build/signoff/imb_lane_eco3-full TOP_SIGNOFF=build/signoff/imb_eco3-full CHECKS=$(ECO3) \
  BENCH_DIR=$(ECO3)/tb SPARE_LANE_DEF=$(ECO3_LANE)/final.def SPARE_LANE_LEF=$(ECO3_LANE)/imb_lane.lef \
  SPARE_USED=$(ECO3_LANE)/eco_changes.txt

# Settings that point the own checks at ECO 4's layouts and sign-off runs
# The benches and the spares that ECO 3 used stay release 1.5's.
ECO4_CHECKS := LANE_LAYOUT=$(ECO4_LANE) TOP_LAYOUT=$(ECO4_TOP) TOP_GDS=$(ECO4_TOP)/final.gds \
  LANE_SIGNOFF=build/signoff/imb_lane_eco4-full TOP_SIGNOFF=build/signoff/imb_eco4-full CHECKS=$(ECO4) \
  BENCH_DIR=$(ECO3)/tb SPARE_LANE_DEF=$(ECO4_LANE)/final.def SPARE_LANE_LEF=$(ECO4_LANE)/imb_lane.lef \
  SPARE_TOP_DEF=$(ECO4_TOP)/final.def SPARE_USED=$(ECO3_LANE)/eco_changes.txt

# Prove ECO 2's netlists equal to release 1.3's RTL, the partition's alone and the top's with the
# partition as a box
.PHONY: eco2-equiv
eco2-equiv: $(ECO2_LANE)/final.v $(ECO2_TOP)/final.v $(ECO1_LANE)/synth.v build/imb/synth.v
	mkdir -p $(ECO2)/netcheck/equiv
	start=$$SECONDS; \
	  $(call check_equivalence,imb_lane,$(ECO2_LANE)/final.v,$(ECO2)/netcheck/equiv/imb_lane,$(ECO1_RTL),$(EQUIV_LIBERTY_imb_lane),$(EQUIV_CLOCKS_imb_lane),,$(ECO1_LANE)) \
	  | tee $(ECO2)/netcheck/equiv/imb_lane.log; \
	  echo "equivalence of ECO 2's partition netlist and release 1.3's RTL passed in $$((SECONDS - start)) s"
	start=$$SECONDS; \
	  $(call check_equivalence,imb,$(ECO2_TOP)/final.v,$(ECO2)/netcheck/equiv/imb,$(ECO1_RTL),$(EQUIV_LIBERTY_imb),$(EQUIV_CLOCKS_imb),$(EQUIV_BOXES_imb),build/imb) \
	  | tee $(ECO2)/netcheck/equiv/imb.log; \
	  echo "equivalence of ECO 2's top netlist and release 1.3's RTL passed in $$((SECONDS - start)) s"

# Pictures
# The router draws no pictures, so OpenROAD draws them from the DEF.
build/imb_lane/%.png: LANE_LEF_PICTURE :=
build/imb/%.png: LANE_LEF_PICTURE := build/imb_lane/imb_lane.lef
build/%/place.png: build/%/place.odb flow/picture.tcl
	DEF=build/$*/place.def PICTURE=$@ LANE_LEF=$(LANE_LEF_PICTURE) PICTURE_LAYERS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
# The top's picture from its GDS shows the partitions' cells as well
build/%/final_gds.png: build/%/final.gds flow/gds_picture.py
	GDS=$< LYP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp PICTURE=$@ WIDTH=900 HEIGHT=570 \
	  $(PYTHON_EXE) flow/gds_picture.py

# The picture of release 1.4, from its merged GDS, with the spare groups marked
$(ECO2)/imb/final_gds.png: $(ECO2)/imb/final.gds flow/gds_picture.py $(ECO2)/spares/imb_lane_spares.csv \
  $(ECO2)/spares/imb_spares.csv
	GDS=$< LYP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp PICTURE=$@ WIDTH=900 HEIGHT=570 \
	  SPARES="imb_lane=$(ECO2)/spares/imb_lane_spares.csv imb=$(ECO2)/spares/imb_spares.csv" \
	  $(PYTHON_EXE) flow/gds_picture.py

$(ECO2)/spares/imb_lane_spares.csv $(ECO2)/spares/imb_spares.csv &: $(ECO2)/imb_lane/final.def $(ECO2)/imb/final.def
	$(MAKE) check-spares $(ECO2_CHECKS)

# The README's picture of release 1.5, with the spare groups that ECO 3 took cells from in yellow
$(ECO3)/imb/final_gds.png: $(ECO3)/imb/final.gds flow/gds_picture.py $(ECO3)/spares/imb_lane_spares.csv \
  $(ECO3)/spares/imb_spares.csv
	GDS=$< LYP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp PICTURE=$@ WIDTH=900 HEIGHT=570 \
	  SPARES="imb_lane=$(ECO3)/spares/imb_lane_spares.csv imb=$(ECO3)/spares/imb_spares.csv" \
	  $(PYTHON_EXE) flow/gds_picture.py

$(ECO3)/spares/imb_lane_spares.csv $(ECO3)/spares/imb_spares.csv &: $(ECO3)/imb_lane/final.def $(ECO2)/imb/final.def
	$(MAKE) check-spares $(ECO3_CHECKS)

build/%/final.png: build/%/final.def flow/picture.tcl
	DEF=build/$*/final.def PICTURE=$@ LANE_LEF=$(LANE_LEF_PICTURE) PICTURE_LAYERS= \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Floorplan checks
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
  $(addprefix --lef ,$(LAYOUT_LEFS) $(3)) --limits signoff/$(1).limits.toml $(4)

.PHONY: check-floorplan check-floorplan-faults check-tm2 check-tm2-faults

check-floorplan: build/imb_lane/place.odb build/imb/place.odb
	$(call check_floorplan,imb_lane,build/imb_lane/place.def,,--pending signoff/pending)
	$(call check_floorplan,imb,build/imb/place.def,build/imb_lane/imb_lane.lef,--pending signoff/pending \
	  --floorplan build/imb/floorplan.def)

# Show the check failing on a partition with a turned SRAM, a north pin, a flop without scan and
# unbalanced chains, on a top off 1.6:1 and 66% with a short VSS tap and a VDD tap across VSS, and
# on the placed partition's chains without the pending list
FLOORPLAN_FAULTS := tests/cases/top_floorplan_faults.def
check-floorplan-faults: build/imb_lane/place.odb
	mkdir -p build/pd
	if $(call check_floorplan,imb_lane,build/imb_lane/place.def) > build/pd/lane_unlisted.log; \
	  then cat build/pd/lane_unlisted.log; echo "The partition's chains passed without the pending list"; exit 1; fi
	grep "^FAIL chain length: chains of 1,301, 1,304, 1,304, 1,304 flops, at most 1,000" build/pd/lane_unlisted.log
	grep -q "0 open, 1 failed$$" build/pd/lane_unlisted.log \
	  || { tail -1 build/pd/lane_unlisted.log; echo "The partition failed more than its chain length"; exit 1; }
	if $(call check_floorplan,imb_lane,tests/cases/lane_floorplan_faults.def) > build/pd/floorplan_faults.log; \
	  then cat build/pd/floorplan_faults.log; echo "The partition's faults passed the check"; exit 1; fi
	cat build/pd/floorplan_faults.log
	for check in "macro orientation" "keep-outs" "pin sides" "scan flops" "chain balance"; do \
	  grep -q "^FAIL $$check:" build/pd/floorplan_faults.log || { echo "No FAIL line for $$check"; exit 1; }; \
	done
	if $(call check_floorplan,imb,$(FLOORPLAN_FAULTS),,--floorplan $(FLOORPLAN_FAULTS)) \
	  > build/pd/top_floorplan_faults.log; \
	  then cat build/pd/top_floorplan_faults.log; echo "The top's faults passed the check"; exit 1; fi
	cat build/pd/top_floorplan_faults.log
	for check in "aspect" "floorplan utilization"; do \
	  grep -q "^FAIL $$check:" build/pd/top_floorplan_faults.log || { echo "No FAIL line for $$check"; exit 1; }; \
	done
	grep "^FAIL supply taps:" build/pd/top_floorplan_faults.log \
	  | grep "VSS.extra1 tap at (1500.00, 1756.60) stops 10.00 um short of the north edge" \
	  | grep -q "VDD tap at (2129.52, 40.00) meets VSS TopMetal2" \
	  || { echo "The supply taps line does not name both faulty taps"; exit 1; }

# Routed slack and router findings
# Every mode at both corners and every router report of each routed layout, against the pending list
ROUTED_GATE = $(PYTHON) scripts/routed_gate.py --pending $(1) $(2)
ROUTED_BASE = --layout imb_lane build/imb_lane reports/route_drc.rpt,reports/route_drc_check.rpt \
  --layout imb build/imb reports/route_drc.rpt,reports/route_drc_check.rpt
ROUTED_ECOS = --layout imb_lane_eco1 $(ECO1_LANE) reports/eco_route_drc.rpt \
  --layout imb_lane_eco2 $(ECO2_LANE) reports/eco_route_drc.rpt --layout imb_eco2 $(ECO2_TOP) reports/eco_route_drc.rpt \
  --layout imb_lane_eco3 $(ECO3_LANE) reports/eco_route_drc.rpt \
  --layout imb_lane_eco4 $(ECO4_LANE) reports/eco_drc_after.rpt --layout imb_eco4 $(ECO4_TOP) reports/eco_drc_after.rpt

.PHONY: check-routed check-routed-ecos check-routed-faults
check-routed: build/imb_lane/final.odb build/imb/final.odb
	$(call ROUTED_GATE,signoff/pending,$(ROUTED_BASE))

# The ECO stages write their reports beside their layouts, so this runs in a make of its own after
# make eco1 to eco4.
check-routed-ecos:
	$(call ROUTED_GATE,signoff/pending,$(ROUTED_ECOS))

# Show the gate failing on the partition's reports with func setup at -0.2 ns at the slow corner, and
# with one router short, and passing once the pending list names that slack
ROUTED_FAULTS := build/pd/routed_faults
check-routed-faults: build/imb_lane/final.odb
	rm -rf $(ROUTED_FAULTS)
	mkdir -p $(ROUTED_FAULTS)/slack/reports $(ROUTED_FAULTS)/short/reports
	cp build/imb_lane/final_report_*.log build/imb_lane/reports/route_drc*.rpt $(ROUTED_FAULTS)/slack
	cp build/imb_lane/final_report_*.log build/imb_lane/reports/route_drc*.rpt $(ROUTED_FAULTS)/short
	mv $(ROUTED_FAULTS)/slack/route_drc*.rpt $(ROUTED_FAULTS)/slack/reports
	mv $(ROUTED_FAULTS)/short/route_drc*.rpt $(ROUTED_FAULTS)/short/reports
	sed -i 's/^\(TIMING imb_lane final func slow setup \)[0-9.]*/\1-0.200/' $(ROUTED_FAULTS)/slack/final_report_func_slow.log
	grep "^TIMING" $(ROUTED_FAULTS)/slack/final_report_func_slow.log | grep -q "setup -0.200 tns"
	cp tests/cases/router_short.rpt $(ROUTED_FAULTS)/short/reports/route_drc.rpt
	printf 'own:example  the pending list of the bad inputs\n' > $(ROUTED_FAULTS)/pending
	if $(call ROUTED_GATE,$(ROUTED_FAULTS)/pending,--layout faulty $(ROUTED_FAULTS)/slack reports/route_drc.rpt) \
	  > $(ROUTED_FAULTS)/slack.log; then cat $(ROUTED_FAULTS)/slack.log; echo "The negative slack passed"; exit 1; fi
	grep "^FAIL" $(ROUTED_FAULTS)/slack.log
	grep -qx "FAIL routed/faulty/func/slow/setup: imb_lane setup -0.200 ns, not in the pending list" $(ROUTED_FAULTS)/slack.log
	grep -qx "routed gate: 16 passed, 0 open, 1 failed" $(ROUTED_FAULTS)/slack.log
	if $(call ROUTED_GATE,$(ROUTED_FAULTS)/pending,--layout faulty $(ROUTED_FAULTS)/short reports/route_drc.rpt) \
	  > $(ROUTED_FAULTS)/short.log; then cat $(ROUTED_FAULTS)/short.log; echo "The router short passed"; exit 1; fi
	grep "^FAIL" $(ROUTED_FAULTS)/short.log
	grep -qx "FAIL routed/faulty/route_drc: 1 router findings (1 Short), not in the pending list" $(ROUTED_FAULTS)/short.log
	printf 'routed/faulty/func/slow/setup  the bad input\n' >> $(ROUTED_FAULTS)/pending
	$(call ROUTED_GATE,$(ROUTED_FAULTS)/pending,--layout faulty $(ROUTED_FAULTS)/slack reports/route_drc.rpt) \
	  > $(ROUTED_FAULTS)/listed.log || { cat $(ROUTED_FAULTS)/listed.log; echo "The listed slack failed"; exit 1; }
	grep "^OPEN" $(ROUTED_FAULTS)/listed.log
	echo "routed gate: the negative slack and the router short failed, and the listed slack stayed open"

check-tm2: build/imb/place.odb
	$(PYTHON) scripts/tm2_spacing.py build/imb/place.def

# Show the check failing on two wide straps 4 um apart and on a 40 um line
check-tm2-faults:
	mkdir -p build/pd
	if $(PYTHON) scripts/tm2_spacing.py tests/cases/tm2_close_straps.def > build/pd/tm2_faults.log; \
	  then cat build/pd/tm2_faults.log; echo "The close straps passed the check"; exit 1; fi
	cat build/pd/tm2_faults.log
	grep -q "^FAIL (10.00, 25.00) to (110.00, 29.00): 4.00 um" build/pd/tm2_faults.log
	if $(PYTHON) scripts/tm2_spacing.py tests/cases/tm2_wide_line.def > build/pd/tm2_wide.log; \
	  then cat build/pd/tm2_wide.log; echo "The 40 um line passed the check"; exit 1; fi
	cat build/pd/tm2_wide.log
	grep -q "^FAIL (10.00, 20.00) to (290.00, 60.00): TopMetal2 wider than 30.0 um" build/pd/tm2_wide.log

# Spare cells of ECO 2
# Each level's final layout is checked against the groups planned for it, and the list of its spare
# cells is written for the hand-off.
SPARES := $(CHECKS)/spares
SPARE_LANE_DEF ?= $(ECO2)/imb_lane/final.def
SPARE_TOP_DEF ?= $(ECO2)/imb/final.def
SPARE_LANE_LEF ?= $(ECO2)/imb_lane/imb_lane.lef

# Change list of the ECO that used spares in the partition, empty while every spare is tied
# The spares that it lists must form that change, and every other spare keeps its ties.
SPARE_USED ?=
spare_used_option = $(if $(SPARE_USED),--used $(SPARE_USED))
check_spares = $(PYTHON) scripts/check_spares.py --def $(1) \
  $(addprefix --lef ,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(LAYOUT_LEFS) $(2)) \
  --mix "$(SPARE_MIX)" --groups $(3) --max-distance $(SPARE_DISTANCE) --tie-fanout $(SPARE_TIE_FANOUT) $(4)

.PHONY: check-spares check-spares-faults

# Check both levels, so that one run shows the faults of each
check-spares: $(SPARE_LANE_DEF) $(SPARE_TOP_DEF) $(SPARE_LANE_LEF) $(SPARE_USED)
	mkdir -p $(SPARES)
	status=0; \
	  $(call check_spares,$(SPARE_LANE_DEF),,$(SPARE_GROUPS_imb_lane),--list $(SPARES)/imb_lane_spares.csv \
	    $(spare_used_option)) | tee $(SPARES)/imb_lane.log || status=1; \
	  $(call check_spares,$(SPARE_TOP_DEF),$(SPARE_LANE_LEF),$(SPARE_GROUPS_imb),--list $(SPARES)/imb_spares.csv) \
	    | tee $(SPARES)/imb.log || status=1; \
	  exit $$status

# Show the check failing on copies of release 1.4's partition layout, where every spare is tied, with
# one spare input open, a spare output driving an input of the design, group g05 removed and a tie
# net with 9 loads. With a change list, a copy of the changed layout with one input of a used spare
# open must fail too. Each copy must give its expected FAIL lines and no other FAIL line than those
# that its layout itself gives. The removed group may also leave cells beyond the distance bound, so
# its distance line may fail too.
SPARE_FAULTS := $(SPARES)/faults
SPARE_TIED_DEF := $(ECO2)/imb_lane/final.def

# Check one copy against its expected lines: $(call spare_fault,NAME[,OPTIONAL_PATTERN])
spare_fault = if $(call check_spares,$(SPARE_FAULTS)/$(1).def,,$(SPARE_GROUPS_imb_lane)) \
    > $(SPARE_FAULTS)/$(1).log; then tail -3 $(SPARE_FAULTS)/$(1).log; echo "spare faults: $(1) passed the check"; exit 1; fi; \
  grep "^FAIL" $(SPARE_FAULTS)/$(1).log; \
  absent=$$(grep -cvxF -f $(SPARE_FAULTS)/$(1).log $(SPARE_FAULTS)/$(1).expected || true); \
  test "$$absent" -eq 0 || { echo "spare faults: $(1) lacks $$absent of its expected FAIL lines"; exit 1; }; \
  other=$$(grep "^FAIL" $(SPARE_FAULTS)/$(1).log | grep -vxF -f $(SPARE_FAULTS)/$(1).expected \
    | grep -vxF -f $(SPARE_FAULTS)/layout_fails.txt $(if $(2),| grep -v "$(2)") || true); \
  test -z "$$other" || { echo "spare faults: $(1) fails beyond its expected lines: $$other"; exit 1; }

check-spares-faults: $(SPARE_TIED_DEF) $(SPARE_LANE_DEF) $(SPARE_USED)
	mkdir -p $(SPARE_FAULTS)
	$(call check_spares,$(SPARE_TIED_DEF),,$(SPARE_GROUPS_imb_lane)) > $(SPARE_FAULTS)/layout.log || true
	grep "^FAIL" $(SPARE_FAULTS)/layout.log | sed 's/^/spare faults: the layout itself gives /' || true
	grep "^FAIL" $(SPARE_FAULTS)/layout.log > $(SPARE_FAULTS)/layout_fails.txt || true
	grep -q "^[0-9]* passed, [0-9]* failed in " $(SPARE_FAULTS)/layout.log \
	  || { tail -5 $(SPARE_FAULTS)/layout.log; echo "spare faults: the layout itself could not be checked"; exit 1; }
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_TIED_DEF) --out $(SPARE_FAULTS)/open_input.def \
	  --open-input spare_g00_nand20/B
	echo "FAIL inputs: 1 of 736 spare inputs off their group's tie nets, first spare_g00_nand20/B open" \
	  > $(SPARE_FAULTS)/open_input.expected
	@$(call spare_fault,open_input)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_TIED_DEF) --out $(SPARE_FAULTS)/loaded_output.def \
	  --load-output spare_g01_buf0/X $(addprefix --lef ,$(LAYOUT_LEFS))
	echo "FAIL outputs: 1 of 352 spare outputs loaded, first spare_g01_buf0/X with 1 load" \
	  > $(SPARE_FAULTS)/loaded_output.expected
	@$(call spare_fault,loaded_output)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_TIED_DEF) --out $(SPARE_FAULTS)/removed_group.def \
	  --remove-group 05
	printf '%s\n' "FAIL groups: 31 groups, 32 planned, g00 to g31 found, 1 missing, first g05" \
	  "FAIL count: 434 spare cells, 32 groups of 14 planned" \
	  "FAIL mix: 1 of 32 groups off the mix of 14 cells in 11 roles, first g05 with 0 of its 14 cells" \
	  > $(SPARE_FAULTS)/removed_group.expected
	@$(call spare_fault,removed_group,^FAIL distance: .* at most $(SPARE_DISTANCE) um)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_TIED_DEF) --out $(SPARE_FAULTS)/tie_fanout.def \
	  --overload spare_g00_low0 --loads 9
	echo "FAIL tie fanout: 1 of 96 tie nets over 8 loads, first spare_g00_low0 with 9" \
	  > $(SPARE_FAULTS)/tie_fanout.expected
	@$(call spare_fault,tie_fanout)
	@echo "spare faults: the open input, the loaded output, the removed group and the overloaded tie net failed"
ifneq ($(SPARE_USED),)
	$(call check_spares,$(SPARE_LANE_DEF),,$(SPARE_GROUPS_imb_lane),--used $(SPARE_USED)) \
	  > $(SPARE_FAULTS)/used_layout.log || true
	grep "^FAIL" $(SPARE_FAULTS)/used_layout.log > $(SPARE_FAULTS)/used_layout_fails.txt || true
	grep -q "^[0-9]* passed, [0-9]* failed in " $(SPARE_FAULTS)/used_layout.log \
	  || { tail -5 $(SPARE_FAULTS)/used_layout.log; echo "spare faults: the changed layout could not be checked"; exit 1; }
	nor=$$(awk '$$1 == "used" && $$3 == "sg13g2_nor2_2" { print $$2; exit }' $(SPARE_USED)); \
	  test -n "$$nor" || { echo "spare faults: $(SPARE_USED) lists no used nor2_2"; exit 1; }; \
	  channel=$$(awk -v nor=$$nor '$$1 == "used" && $$2 == nor && $$(NF - 1) == "SRAM" { print $$NF }' $(SPARE_USED)); \
	  test -n "$$channel" || { echo "spare faults: $(SPARE_USED) gives $$nor no SRAM"; exit 1; }; \
	  used=$$(grep -c "^used " $(SPARE_USED)); \
	  $(PYTHON) scripts/spare_faults.py --def $(SPARE_LANE_DEF) --out $(SPARE_FAULTS)/open_used.def \
	    --open-used $$nor/A --used $(SPARE_USED); \
	  printf '%s\n' "FAIL used inputs: 1 of the $$used used spares with an input open, tied or on a net without exactly one driver, first $$nor/A open" \
	    "FAIL change: 1 of 4 SRAM clock gates off the change and 0 of the $$used used spares outside it, first SRAM $$channel: $$nor/A open" \
	    > $(SPARE_FAULTS)/open_used.expected
	@if $(call check_spares,$(SPARE_FAULTS)/open_used.def,,$(SPARE_GROUPS_imb_lane),--used $(SPARE_USED)) \
	    > $(SPARE_FAULTS)/open_used.log; then tail -3 $(SPARE_FAULTS)/open_used.log; echo "spare faults: open_used passed the check"; exit 1; fi; \
	  grep "^FAIL" $(SPARE_FAULTS)/open_used.log; \
	  absent=$$(grep -cvxF -f $(SPARE_FAULTS)/open_used.log $(SPARE_FAULTS)/open_used.expected || true); \
	  test "$$absent" -eq 0 || { echo "spare faults: open_used lacks $$absent of its expected FAIL lines"; exit 1; }; \
	  other=$$(grep "^FAIL" $(SPARE_FAULTS)/open_used.log | grep -vxF -f $(SPARE_FAULTS)/open_used.expected \
	    | grep -vxF -f $(SPARE_FAULTS)/used_layout_fails.txt || true); \
	  test -z "$$other" || { echo "spare faults: open_used fails beyond its expected lines: $$other"; exit 1; }
	@echo "spare faults: a used spare with an open input failed"
endif

# Reference model and simulation
.PHONY: model-test cases sim-4state
model-test:
	$(PYTHON) model/test_model.py

# Write the case files again from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Every run of each level's bench, with the plusargs of its design file, in the four-state
# simulator and with the checks bound inside the design
# $(call four_state_runs,DESIGN,SIMULATE,FOLDER)
four_state_runs = mkdir -p $(3); \
  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))' \
    | sed 's/^+test=//' > $(3)/runs.txt; \
  while read run plusargs; do \
    echo "four-state run $$run $$plusargs ($(1))"; \
    $(call $(2),$(SIM_RTL),$$run $$plusargs,$(3)) > $(3)/$$run.log 2>&1 \
      || { tail -20 $(3)/$$run.log; echo "four-state run $$run failed"; exit 1; }; \
    tail -1 $(3)/$$run.log | grep -qx "BENCH PASS" \
      || { tail -20 $(3)/$$run.log; echo "four-state run $$run did not end in BENCH PASS"; exit 1; }; \
  done < $(3)/runs.txt; \
  echo "four-state runs of $(1): all $$(wc -l < $(3)/runs.txt) passed"

# RTL of the four-state runs, release 1.2's unless an ECO's is named
SIM_RTL ?= $(RTL)
SIM_DESIGN_SUFFIX ?=

sim-4state:
	@$(call four_state_runs,designs/imb$(SIM_DESIGN_SUFFIX).json,simulate_4state,$(CHECKS)/sim)
	@$(call four_state_runs,designs/imb_lane$(SIM_DESIGN_SUFFIX).json,simulate_4state_lane,$(CHECKS)/sim/lane)

# The virus run on the RTL in the four-state simulator, with the lines of the power-virus monitor
# (tb/imb_virus_monitor.sv and the probes that tb/inside.f binds into the RTL)
.PHONY: sim-virus sim-virus-faults
sim-virus:
	mkdir -p build/sim
	$(call simulate_4state,$(RTL),virus,build/sim) > build/sim/virus.log 2>&1 \
	  || { tail -20 build/sim/virus.log; echo "virus run failed"; exit 1; }
	grep "^virus:" build/sim/virus.log
	tail -1 build/sim/virus.log | grep -qx "BENCH PASS" \
	  || { tail -20 build/sim/virus.log; echo "virus run did not end in BENCH PASS"; exit 1; }
	for line in "channel 15 window reorders" "all channels: window reorders" "window arrays toggle" \
	  "gain of [0-9]* sample instants" "run length [0-9]* cycles, bound 50000"; do \
	  grep -q "^virus: $$line" build/sim/virus.log || { echo "virus run: no line 'virus: $$line'"; exit 1; }; \
	done

# Show the monitor telling the workload from the virus run, with the monitor forced on in the
# workload, and failing the virus run on a bound lowered to 1,000 cycles for this alone
# $(call virus_blanked,LOG) gives the blanked share of the sample instants in a log, in percent
virus_blanked = sed -n 's/^virus: gain of [0-9]* sample instants: blanked \([0-9.]*\)%.*/\1/p' $(1)

sim-virus-faults: sim-virus
	$(call simulate_4state,$(RTL),workload +virus_monitor,build/sim) > build/sim/virus_workload.log 2>&1 \
	  || { tail -20 build/sim/virus_workload.log; echo "workload run with the monitor failed"; exit 1; }
	tail -1 build/sim/virus_workload.log | grep -qx "BENCH PASS" \
	  || { tail -20 build/sim/virus_workload.log; echo "the monitor turned the workload run into a failure"; exit 1; }
	grep -E "^virus: (all channels|window arrays|gain of)" build/sim/virus_workload.log
	virus=$$($(call virus_blanked,build/sim/virus.log)); workload=$$($(call virus_blanked,build/sim/virus_workload.log)); \
	  echo "blanked sample instants: virus $$virus%, workload $$workload%"; \
	  awk -v v="$$virus" -v w="$$workload" 'BEGIN { exit !(v != "" && w != "" && 2 * w < v) }' \
	    || { echo "the monitor does not show the workload blanking far less than the virus run"; exit 1; }
	if $(call simulate_4state,$(RTL),virus +virus_max_cycles=1000,build/sim) > build/sim/virus_bound.log 2>&1; then \
	  tail -5 build/sim/virus_bound.log; echo "the virus run passed a bound of 1000 cycles"; exit 1; fi
	grep -E "^virus: (run length|FAIL)|^BENCH" build/sim/virus_bound.log
	grep -qx "virus: FAIL run length [0-9]* cycles exceeds the bound of 1000" build/sim/virus_bound.log
	grep -qx "BENCH FAIL 1 errors" build/sim/virus_bound.log
	echo "virus monitor: the workload blanks far less, and the lowered bound failed the run"

# Sign-off
# Each partial run gets its own folder, since a run empties the folder it writes.
signoff_run = signoff run signoff/$(1).toml $(2) --out build/signoff/$(1)-$(3)
comma := ,

.PHONY: signoff-bench signoff-bench-earlier signoff-mutants signoff-early signoff
# The bench of each level in releases 1.4 and 1.5, and the mutants of release 1.5, whose RTL and
# bench are those handed off. The benches of releases 1.2 and 1.3 run with make signoff-earlier, and
# the earlier releases' mutants are in their records.
signoff-bench: $(ECO2)/sources.done $(ECO3)/sources.done
	$(call signoff_run,imb_lane_eco2,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb_eco2,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb_lane_eco3,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb_eco3,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)

signoff-bench-earlier: $(ECO1)/sources.done
	$(call signoff_run,imb_lane,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb_lane_eco1,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_run,imb_eco1,--only lock$(comma)design$(comma)bench$(comma)coverage,bench)

signoff-mutants: $(ECO3)/sources.done
	$(call signoff_run,imb_lane_eco3,--only mutants,mutants)
	$(call signoff_run,imb_eco3,--only mutants,mutants)

# Whole sign-off of ECO 4 from a clean checkout, and the own checks, each with its run on a bad input
# The layouts of releases 1.2 to 1.5 are rebuilt, since each ECO starts from the one before, and
# ECO 1 to ECO 4 are applied. Sign-off judges ECO 4's partition and then its top, while the
# equivalence and simulation checks run beside it. The checks that read sign-off's parasitics
# follow. The configurations of releases 1.2 to 1.5 run by name, with make signoff-earlier.
OWN_CHECKS := check-floorplan check-tm2 check-spares flat-timing sim-scan sim-netlist power-idle ir-combined em
OWN_SIMULATIONS := sim-scan sim-netlist
OWN_AFTER_SIGNOFF := check-floorplan check-tm2 check-spares flat-timing power-idle ir-combined em dynamic-ir
# A level that fails does not stop the rest, so that one run shows every miss.
signoff: layout eco1 eco2 eco3 eco4 $(ECO3)/sources.done
	status=0; \
	  { $(call signoff_run,imb_lane_eco4,--record,full); $(call signoff_run,imb_eco4,--record,full); } \
	    > build/signoff/eco4.log 2>&1 & eco=$$!; \
	  { $(MAKE) equiv equiv-faults eco3-equiv eco3-proof eco3-proof-faults || echo "own check: equivalence failed"; \
	    for check in $(OWN_SIMULATIONS); do \
	      $(MAKE) $$check $$check-faults $(ECO4_CHECKS) || echo "own check $$check failed"; \
	    done; \
	    $(MAKE) sim-scan-release || echo "own check sim-scan-release failed"; \
	    $(MAKE) sim-mbist-netlist sim-mbist-netlist-faults MBIST_STAGE=final $(ECO4_CHECKS) \
	      || echo "own check sim-mbist-netlist failed"; \
	    $(MAKE) sim-4state SIM_RTL="$(ECO3_RTL)" SIM_DESIGN_SUFFIX=_eco4 $(ECO4_CHECKS) \
	      || echo "own check sim-4state failed"; \
	    $(MAKE) sim-mbist-awake sim-mbist-awake-netlist $(ECO4_CHECKS) || echo "own check sim-mbist-awake failed"; \
	  } > build/signoff/own_simulations.log 2>&1 & simulations=$$!; \
	  wait $$eco || status=1; \
	  wait $$simulations; \
	  grep -h "^SIGNOFF\|^FAIL\|^OPEN" build/signoff/eco4.log; \
	  grep -h "^own check\|^OPEN\|passed\|failed\|^awake start: both" build/signoff/own_simulations.log \
	    | grep -v "^make" | tail -40; \
	  ! grep -q "^own check" build/signoff/own_simulations.log || status=1; \
	  for run in imb_lane_eco4 imb_eco4; do \
	    test -f build/signoff/$$run-full/report.json || { status=1; echo "sign-off of $$run gave no report"; }; \
	  done; \
	  for check in $(OWN_AFTER_SIGNOFF); do \
	    $(MAKE) $$check $(ECO4_CHECKS) || { status=1; echo "own check $$check failed"; }; \
	    $(MAKE) $$check-faults $(ECO4_CHECKS) || { status=1; echo "own check $$check-faults failed"; }; \
	  done; \
	  cat $(ECO4)/em/summary.txt || { status=1; echo "own check em gave no verdict"; }; \
	  cat $(ECO4)/dynamic/summary.txt || { status=1; echo "own check dynamic-ir gave no verdict"; }; \
	  $(MAKE) ir-idle ir-levels ir-pictures cells-placed $(ECO4_CHECKS) || status=1; \
	  $(MAKE) views views-faults $(ECO4_CHECKS) || status=1; \
	  exit $$status

# Whole sign-off of the levels of releases 1.2 to 1.5, two chains side by side, each partition before
# its top
signoff-earlier: layout eco1 eco2 eco3 $(ECO2)/sources.done $(ECO3)/sources.done
	$(MAKE) signoff-bench-earlier sim-4state
	$(MAKE) sim-4state SIM_RTL="$(ECO1_RTL)" SIM_DESIGN_SUFFIX=_eco1 $(ECO1_CHECKS)
	status=0; \
	  { $(call signoff_run,imb_lane,--record,full); $(call signoff_run,imb,--record,full); \
	    $(call signoff_run,imb_lane_eco2,--record,full); $(call signoff_run,imb_eco2,--record,full); } \
	    > build/signoff/release.log 2>&1 & release=$$!; \
	  { $(call signoff_run,imb_lane_eco1,--record,full); $(call signoff_run,imb_eco1,--record,full); \
	    $(call signoff_run,imb_lane_eco3,--record,full); $(call signoff_run,imb_eco3,--record,full); } \
	    > build/signoff/eco1.log 2>&1 & eco=$$!; \
	  wait $$release || status=1; \
	  wait $$eco || status=1; \
	  grep -h "^SIGNOFF\|^FAIL\|^OPEN" build/signoff/release.log build/signoff/eco1.log; \
	  exit $$status

signoff-early: build/imb_lane/place.odb build/imb/place.odb
	$(call signoff_run,imb_lane,--early build/imb_lane/place.def,early)
	$(call signoff_run,imb,--early build/imb/place.def,early)

# Flat timing across the hierarchy

# The top and the four copies of the partition are linked from their routed netlists, each annotated
# with its own extracted wires, and timed in every mode at the slow and the fast corner, one session
# each. The layouts are read as they stand in build/, and no level is rebuilt here.
FLAT := $(CHECKS)/flat
FLAT_LEVELS := imb_lane imb
flat_layout_imb_lane := $(LANE_LAYOUT)
flat_layout_imb := $(TOP_LAYOUT)
flat_signoff_imb_lane := $(LANE_SIGNOFF)
flat_signoff_imb := $(TOP_SIGNOFF)
FLAT_CORNERS := slow fast
FLAT_COPIES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(MODES),$(mode)_$(corner)))

# Highest skew between the top's output port registers and the partitions' registers, in either
# direction, derived in the budgets
CLOCK_SKEW_LIMIT := 0.1

# Clock period of the fault case, short enough for negative setup slack
FLAT_FAULT_PERIOD := 5.5

.PHONY: flat-timing flat-timing-faults

# Stop unless both levels' databases and the netlists written from them are there
flat_inputs = for folder in $(foreach level,$(FLAT_LEVELS),$(flat_layout_$(level))); do \
    for file in $$folder/final.odb $$folder/final.v; do \
      test -f $$file || { echo "flat timing: missing $$file"; exit 1; }; \
    done; \
    test ! $$folder/final.v -ot $$folder/final.odb \
      || { echo "flat timing: $$folder/final.v is older than its database"; exit 1; }; \
  done

# Run commands side by side, at most THREADS at a time, one thread each
flat_side_by_side = printf '%s\n' $(1) | xargs -d '\n' -P $(THREADS) -I {} bash -c {}

# Parasitics of each level: those that sign-off extracted in its whole run of the level, with maximum
# RC at the slow corner and minimum RC at the fast one, or with FLAT_PARASITICS=layout the flow's own
# nominal extraction, which needs no sign-off run and gave the partition's worst path 0.17 ns more
# setup slack than sign-off's did
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_CORNER_slow := slow_1p08V_125C
FLAT_SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Extract or copy one level at one corner: $(call flat_extract,LEVEL,CORNER)
ifeq ($(FLAT_PARASITICS),signoff)
flat_extract = 'cp $(flat_signoff_$(1))/parasitics/$(FLAT_SIGNOFF_CORNER_$(2)).spef $(FLAT)/$(1)_$(2).spef \
  > $(FLAT)/extract_$(1)_$(2).log 2>&1'
else
flat_extract = 'LEVEL=$(1) BUILD=$(flat_layout_$(1)) THREADS=1 CORNER=$(2) LANE_VIEWS=$(LANE_LAYOUT)/imb_lane \
  SPEF=$(FLAT)/$(1)_$(2).spef $(PNR_RUN) flow/extract.tcl > $(FLAT)/extract_$(1)_$(2).log 2>&1'
endif

# Extract or copy the given corners of both levels side by side
flat_extract_all = echo "flat timing: $(FLAT_PARASITICS) parasitics of $(FLAT_LEVELS), corners $(1)"; start=$$SECONDS; \
  $(call flat_side_by_side,$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(1),$(call flat_extract,$(level),$(corner))))) \
    || { tail -n 5 $(FLAT)/extract_*.log; echo "flat timing: the parasitics could not be read"; exit 1; }; \
  echo "flat timing: parasitics ready in $$((SECONDS - start)) s"

# Time one mode at one corner: $(call flat_session,MODE,CORNER,LOG,SETTINGS)
# SETTINGS replace the usual inputs, for the fault cases.
flat_session = 'SIGNOFF_MODE=$(1) CORNER=$(2) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) LEVEL=imb BUILD=$(TOP_LAYOUT) LANE_BUILD=$(LANE_LAYOUT) \
  LANE_VIEWS=$(LANE_LAYOUT)/imb_lane THREADS=1 SDC=constraints/imb.sdc TOP_SPEF=$(FLAT)/imb_$(2).spef \
  LANE_SPEF=$(FLAT)/imb_lane_$(2).spef LANE_COPIES="$(FLAT_COPIES)" REPORTS=$(dir $(3))reports \
  KNOWN_WARNINGS="$(FLAT_KNOWN_WARNINGS)" $(4) $(PNR_RUN) flow/flat_timing.tcl > $(3) 2>&1'

# Print a session's result lines, or the end of its log where it gave none
flat_result = grep -h "^flat timing:\|^Crossing\|^Flat against alone" $(1) \
  || { tail -n 5 $(1); echo "flat timing: no result in $(1)"; }

FINAL_NETLISTS := $(LANE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v

flat-timing: $(FINAL_NETLISTS)
	@$(flat_inputs)
	mkdir -p $(FLAT)
	rm -f $(FLAT)/*.spef $(FLAT)/timing_*.log $(FLAT)/summary.txt
	@$(call flat_extract_all,$(FLAT_CORNERS))
	@echo "flat timing: timing $(words $(FLAT_SESSIONS)) sessions, $(THREADS) side by side"
	@start=$$SECONDS; status=0; \
	  $(call flat_side_by_side,$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(FLAT)/timing_$(session).log))) \
	    || status=1; \
	  for session in $(FLAT_SESSIONS); do \
	    $(call flat_result,$(FLAT)/timing_$$session.log); \
	  done | tee $(FLAT)/summary.txt; \
	  echo "flat timing: the sessions took $$((SECONDS - start)) s"; \
	  passed=$$(grep -c "^flat timing: .*: pass$$" $(FLAT)/summary.txt || true); \
	  if [ $$status -ne 0 ] || [ $$passed -ne $(words $(FLAT_SESSIONS)) ]; then \
	    echo "flat timing: FAIL, $$passed of $(words $(FLAT_SESSIONS)) sessions passed" | tee -a $(FLAT)/summary.txt; \
	    exit 1; \
	  fi; \
	  echo "flat timing: all $(words $(FLAT_SESSIONS)) sessions passed" | tee -a $(FLAT)/summary.txt

# Show the check failing on five bad inputs, at the slow corner in the functional mode:
# one copy of the partition left without its parasitics, the core clock shortened to
# FLAT_FAULT_PERIOD, a top net renamed in the top's parasitics, and a partition netlist whose clock
# subtrees start with a buf_1 in place of a buf_16, which clocks its registers late against the top's;
# and in capture mode, where the read data registers are held, a partition netlist with one other
# register's clock pin tied low
FLAT_UNCLOCKED_FLOP := u_packet.slot_errors[0]\$$_DFFE_PN0P_
FLAT_FAULTS := $(FLAT)/faults
flat-timing-faults: $(FINAL_NETLISTS)
	@$(flat_inputs)
	mkdir -p $(FLAT_FAULTS)
	rm -f $(FLAT_FAULTS)/*.log
	@$(call flat_extract_all,slow)
	sed 's/-name clk -period 6.25 /-name clk -period $(FLAT_FAULT_PERIOD) /' constraints/imb.sdc \
	  > $(FLAT_FAULTS)/imb_short_period.sdc
	diff constraints/imb.sdc $(FLAT_FAULTS)/imb_short_period.sdc > $(FLAT_FAULTS)/imb_short_period.diff || true
	test $$(grep -c '^>' $(FLAT_FAULTS)/imb_short_period.diff) -eq 1
	sed '/^\*NAME_MAP/{n;s/^\(\*[0-9]* .*\)$$/\1_renamed/}' $(FLAT)/imb_slow.spef > $(FLAT_FAULTS)/imb_renamed_net.spef
	diff $(FLAT)/imb_slow.spef $(FLAT_FAULTS)/imb_renamed_net.spef > $(FLAT_FAULTS)/imb_renamed_net.diff || true
	test $$(grep -c '^>' $(FLAT_FAULTS)/imb_renamed_net.diff) -eq 1
	sed 's/^ sg13g2_buf_16 clkbuf_0_/ sg13g2_buf_1 clkbuf_0_/' $(LANE_LAYOUT)/final.v > $(FLAT_FAULTS)/lane_weak_root.v
	diff $(LANE_LAYOUT)/final.v $(FLAT_FAULTS)/lane_weak_root.v > $(FLAT_FAULTS)/lane_weak_root.diff || true
	test $$(grep -c '^>' $(FLAT_FAULTS)/lane_weak_root.diff) -ge 1
	$(call tie_pin,$(LANE_LAYOUT)/final.v,CLK,$(FLAT_UNCLOCKED_FLOP),$(FLAT_FAULTS)/lane_unclocked.v)
	test $$(diff $(LANE_LAYOUT)/final.v $(FLAT_FAULTS)/lane_unclocked.v | grep -c '^>') -eq 1
	@echo "flat timing: timing the five fault cases side by side"
	@$(call flat_side_by_side, \
	  $(call flat_session,func,slow,$(FLAT_FAULTS)/missing_copy.log,LANE_COPIES="$(filter-out u_lane3,$(FLAT_COPIES))") \
	  $(call flat_session,func,slow,$(FLAT_FAULTS)/short_period.log,SDC=$(FLAT_FAULTS)/imb_short_period.sdc) \
	  $(call flat_session,func,slow,$(FLAT_FAULTS)/renamed_net.log,TOP_SPEF=$(FLAT_FAULTS)/imb_renamed_net.spef) \
	  $(call flat_session,func,slow,$(FLAT_FAULTS)/weak_root.log,LANE_NETLIST=$(FLAT_FAULTS)/lane_weak_root.v) \
	  $(call flat_session,capture,slow,$(FLAT_FAULTS)/unclocked.log,LANE_NETLIST=$(FLAT_FAULTS)/lane_unclocked.v)) \
	  && { echo "flat timing: a fault case passed"; exit 1; } || true
	@for case in missing_copy short_period renamed_net weak_root unclocked; do \
	  grep -h "^flat timing:" $(FLAT_FAULTS)/$$case.log || { tail -n 5 $(FLAT_FAULTS)/$$case.log; }; \
	done
	grep -q "^flat timing: func slow .*: FAIL (.*[0-9][0-9]* loaded nets without parasitics" $(FLAT_FAULTS)/missing_copy.log
	grep -q "^flat timing: func slow setup -[0-9.]* ns .*: FAIL (.*negative setup slack" $(FLAT_FAULTS)/short_period.log
	grep -q "^flat timing: func slow .*: FAIL (could not read cleanly: .*_renamed" $(FLAT_FAULTS)/renamed_net.log
	grep -q "^flat timing: func slow .*: FAIL (.*clock skew [+-][0-9.]* ns over 0.100 ns" $(FLAT_FAULTS)/weak_root.log
	grep -q "^flat timing: capture slow .*: FAIL (.*unconstrained endpoints" $(FLAT_FAULTS)/unclocked.log
	@echo "flat timing: all five fault cases failed as expected"

# Scan chains on the final netlists
SCAN := $(CHECKS)/scan
SCAN_TOP_NETLIST ?= $(TOP_LAYOUT)/final.v
SCAN_LANE_NETLIST ?= $(LANE_LAYOUT)/final.v
SCAN_TIMEOUT := 1800

# Trace the chains of both levels into a folder: $(call trace_scan,TOP,PARTITION,FOLDER)
trace_scan = $(PYTHON) scripts/scan_chains.py --netlist $(1) --netlist $(2) --top imb \
  --header $(3)/scan_chains.svh --order $(3)/scan_order.tsv

# Run the scan bench with the header of a folder: $(call scan_run,NETLISTS,FOLDER,LOG[,PLUSARGS])
scan_run = timeout $(SCAN_TIMEOUT) $(call simulate_scan,$(1),$(2),$(4)) > $(3) 2>&1

# Summary lines of a scan bench log
scan_summary = grep -E "^scan( capture)?: (shift checked|skipped|[0-9]+ observation|[0-9]+ registers captured|read_pending 1 at)" $(1)

# Find a chain element of the partition by chain and position in an order file
scan_element = awk -F '\t' '$$1 == $(2) && $$2 == $(3) && $$5 == "flop" { sub(/^u_lane0\//, "", $$3); print $$3 }' $(1)

# Copy a netlist with the connections of one pin swapped between two instances:
# $(call swap_pins,NETLIST,PIN,FIRST,SECOND,COPY)
swap_pins = awk -v pin='$(2)' -v first="$(3)" -v second="$(4)" ' \
  FNR == 1 { pass++ } \
  /^ [A-Za-z]/ && /\(/ { name = $$2; sub(/^\\/, "", name) } \
  (name == first || name == second) && match($$0, "\\." pin "\\([^)]*\\)") { \
    if (pass == 1) { connection[name] = substr($$0, RSTART, RLENGTH) } \
    else { $$0 = substr($$0, 1, RSTART - 1) connection[name == first ? second : first] substr($$0, RSTART + RLENGTH) } } \
  pass == 2 { print }' $(1) $(1) > $(5)

# Copy a netlist with one pin of one instance tied low: $(call tie_pin,NETLIST,PIN,INSTANCE,COPY)
tie_pin = awk -v pin='$(2)' -v target="$(3)" ' \
  /^ [A-Za-z]/ && /\(/ { name = $$2; sub(/^\\/, "", name) } \
  name == target && match($$0, "\\." pin "\\([^)]*\\)") { \
    $$0 = substr($$0, 1, RSTART - 1) "." pin "(1'"'"'b0)" substr($$0, RSTART + RLENGTH) } \
  { print }' $(1) > $(4)

.PHONY: sim-scan sim-scan-faults sim-scan-release

# Trace every chain, then shift and capture through all of them in the four-state simulator
sim-scan: $(FINAL_NETLISTS)
	mkdir -p $(SCAN)
	for netlist in $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST); do \
	  test -s $$netlist || { echo "scan: $$netlist is missing"; exit 1; }; done
	$(call trace_scan,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),$(SCAN)) | tee $(SCAN)/chains.log
	echo "scan: simulating, log in $(SCAN)/shift.log"
	start=$$SECONDS; \
	  $(call scan_run,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN),$(SCAN)/shift.log) \
	    || { tail -25 $(SCAN)/shift.log; echo "scan on the final netlists failed"; exit 1; }; \
	  tail -1 $(SCAN)/shift.log | grep -qx "SCAN PASS" \
	    || { tail -25 $(SCAN)/shift.log; echo "scan shift: no SCAN PASS"; exit 1; }; \
	  $(call scan_summary,$(SCAN)/shift.log); \
	  echo "scan shift: $$(grep -m 1 '^scan result:' $(SCAN)/shift.log | cut -d ' ' -f 3-), SCAN PASS in $$((SECONDS - start)) s"

# Show both checks failing on a partition netlist whose chains 1 and 2 swap scan inputs at one
# flop each, so that each runs on into the other's tail
SCAN_FAULTS := $(SCAN)/faults
sim-scan-faults: $(FINAL_NETLISTS)
	mkdir -p $(SCAN_FAULTS)/good
	$(call trace_scan,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),$(SCAN_FAULTS)/good) > $(SCAN_FAULTS)/good/chains.log \
	  || { tail -5 $(SCAN_FAULTS)/good/chains.log; echo "scan faults: the good netlists fail the trace"; exit 1; }
	first=$$($(call scan_element,$(SCAN_FAULTS)/good/scan_order.tsv,1,400)); \
	  second=$$($(call scan_element,$(SCAN_FAULTS)/good/scan_order.tsv,2,800)); \
	  test -n "$$first" -a -n "$$second" || { echo "scan faults: no flops at the chosen positions"; exit 1; }; \
	  echo "scan faults: swapping the scan inputs of $$first and $$second"; \
	  $(call swap_pins,$(SCAN_LANE_NETLIST),SCD,$$first,$$second,$(SCAN_FAULTS)/lane_swapped.v)
	diff $(SCAN_LANE_NETLIST) $(SCAN_FAULTS)/lane_swapped.v | tee $(SCAN_FAULTS)/lane_swapped.diff || true
	test $$(grep -c '^>' $(SCAN_FAULTS)/lane_swapped.diff) -eq 2
	@if grep -q 'spare_g00_reg0 (' $(SCAN_LANE_NETLIST); then \
	  echo "scan faults: clocking the first spare register from clk"; \
	  sed 's/sg13g2_sdfrbpq_1 spare_g00_reg0 (.CLK(spare_g00_low2)/sg13g2_sdfrbpq_1 spare_g00_reg0 (.CLK(clk)/' \
	    $(SCAN_LANE_NETLIST) > $(SCAN_FAULTS)/lane_spare_clocked.v; \
	  mkdir -p $(SCAN_FAULTS)/spare; \
	  if $(call trace_scan,$(SCAN_TOP_NETLIST),$(SCAN_FAULTS)/lane_spare_clocked.v,$(SCAN_FAULTS)/spare) \
	    > $(SCAN_FAULTS)/spare/chains.log; then echo "scan faults: the clocked spare register passed the trace"; exit 1; fi; \
	  grep -m1 "spare register u_lane0/spare_g00_reg0 is on a chain or not held" $(SCAN_FAULTS)/spare/chains.log \
	    || { tail -5 $(SCAN_FAULTS)/spare/chains.log; echo "scan faults: the clocked spare register was not named"; exit 1; }; \
	else \
	  echo "scan faults: these netlists hold no spare register, so the clocked spare case is not run"; \
	fi

# Trace the swapped chains
	mkdir -p $(SCAN_FAULTS)/swapped
	if $(call trace_scan,$(SCAN_TOP_NETLIST),$(SCAN_FAULTS)/lane_swapped.v,$(SCAN_FAULTS)/swapped) \
	  > $(SCAN_FAULTS)/swapped/chains.log 2>&1; then \
	  tail -3 $(SCAN_FAULTS)/swapped/chains.log; echo "scan faults: the trace passed the swapped chains"; exit 1; fi
	grep "^scan chains: chain" $(SCAN_FAULTS)/swapped/chains.log | grep -v "flops,"
	grep -q "^scan chains: chain 1 from scan_in\[1\] ends at scan_out\[2\]$$" $(SCAN_FAULTS)/swapped/chains.log
	grep -q "^scan chains: chain 2 from scan_in\[2\] ends at scan_out\[1\]$$" $(SCAN_FAULTS)/swapped/chains.log

# Simulate the swapped chains with the lengths of the good ones
	if $(call scan_run,$(SCAN_TOP_NETLIST) $(SCAN_FAULTS)/lane_swapped.v,$(SCAN_FAULTS)/good,$(SCAN_FAULTS)/swapped/shift.log); then \
	  tail -3 $(SCAN_FAULTS)/swapped/shift.log; echo "scan faults: the bench passed the swapped chains"; exit 1; fi
	grep -E "^scan: chain [0-9]+ \(" $(SCAN_FAULTS)/swapped/shift.log
	grep -q "^scan: chain 1 (scan_out\[1\], [0-9]* flops): [0-9]* errors" $(SCAN_FAULTS)/swapped/shift.log
	grep -q "^scan: chain 2 (scan_out\[2\], [0-9]* flops): [0-9]* errors" $(SCAN_FAULTS)/swapped/shift.log
	grep -x "SCAN FAIL [0-9]* errors" $(SCAN_FAULTS)/swapped/shift.log

# Tie one observation flop's data input low, once the netlist has them
	if grep -q "OBSERVE_COUNT = 0;" $(SCAN_FAULTS)/good/scan_chains.svh; then \
	  echo "scan faults: capture skipped, the netlist has no observation flops"; \
	else \
	  observe=$$(awk -F '\t' '$$3 ~ /^u_lane0\/.*observe(_reg)?\[0\]/ { sub(/^u_lane0\//, "", $$3); print $$3; exit }' \
	    $(SCAN_FAULTS)/good/scan_order.tsv); \
	  echo "scan faults: tying the data input of $$observe low"; \
	  $(call tie_pin,$(SCAN_LANE_NETLIST),D,$$observe,$(SCAN_FAULTS)/lane_tied.v); \
	  test $$(diff $(SCAN_LANE_NETLIST) $(SCAN_FAULTS)/lane_tied.v | grep -c '^>') -eq 1; \
	  if $(call scan_run,$(SCAN_TOP_NETLIST) $(SCAN_FAULTS)/lane_tied.v,$(SCAN_FAULTS)/good,$(SCAN_FAULTS)/tied.log); then \
	    tail -3 $(SCAN_FAULTS)/tied.log; echo "scan faults: the bench passed the tied observation flop"; exit 1; fi; \
	  grep -m 3 "^scan: capture" $(SCAN_FAULTS)/tied.log; \
	  grep "^scan: capture round" $(SCAN_FAULTS)/tied.log | grep -qF "/$$observe ("; \
	  grep -x "SCAN FAIL [0-9]* errors" $(SCAN_FAULTS)/tied.log; \
	  echo "scan faults: the tied observation flop was found by the bench"; \
	fi

# Capture in one round only, which leaves read_pending 0 in some SRAM wrappers
	if $(call scan_run,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_FAULTS)/good,$(SCAN_FAULTS)/one_round.log,+capture_rounds=1); then \
	  tail -3 $(SCAN_FAULTS)/one_round.log; echo "scan faults: the bench passed a single capture round"; exit 1; fi
	grep -m 3 "^scan: capture: .*read_pending.* was 0 at every capture edge in 1 one-pulse rounds" $(SCAN_FAULTS)/one_round.log
	grep "^scan capture: read_pending 1 at a capture edge in" $(SCAN_FAULTS)/one_round.log \
	  | grep -v " in \([0-9]*\) of \1 SRAM wrappers"
	grep -x "SCAN FAIL [0-9]* errors" $(SCAN_FAULTS)/one_round.log
	echo "scan faults: the swapped chains 1 and 2 were found by the trace and the bench"
	echo "scan faults: the SRAM wrappers that one capture round left with read_pending 0 were found by the bench"

# Show the capture check failing on the netlists of release 1.2, whose read data registers in the
# 16 SRAM wrappers take in the disabled macros' unknown output at every capture edge that the loaded
# read_pending lets through. It must name all 512 of those registers. A later pulse of a multi-pulse
# round carries their unknown values on, so other registers may be named too, but only from
# multi-pulse rounds. Give the release netlists as SCAN_TOP_NETLIST and SCAN_LANE_NETLIST once the
# built ones carry the fix.
SCAN_RELEASE := $(SCAN)/release
SCAN_RELEASE_UNKNOWN := 512
READ_DATA_NAME := \.u_sram\.read_data(_reg)?\[[0-9]+\]
sim-scan-release:
	mkdir -p $(SCAN_RELEASE)
	for netlist in $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST); do \
	  test -s $$netlist || { echo "scan release: $$netlist is missing"; exit 1; }; done
	$(call trace_scan,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),$(SCAN_RELEASE)) > $(SCAN_RELEASE)/chains.log \
	  || { tail -5 $(SCAN_RELEASE)/chains.log; echo "scan release: the netlists fail the trace"; exit 1; }
	echo "scan release: simulating, log in $(SCAN_RELEASE)/shift.log"
	start=$$SECONDS; \
	  if $(call scan_run,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_RELEASE),$(SCAN_RELEASE)/shift.log); then \
	    tail -5 $(SCAN_RELEASE)/shift.log; echo "scan release: the bench passed the release netlists"; exit 1; fi; \
	  echo "scan release: the bench failed in $$((SECONDS - start)) s"
	$(call scan_summary,$(SCAN_RELEASE)/shift.log)
	grep -qx "scan: shift checked [0-9]* bits, 0 errors" $(SCAN_RELEASE)/shift.log \
	  || { echo "scan release: the shift check failed"; exit 1; }

# Find every read data register on the chains among the registers named
	sed -n 's/^scan capture: unknown value in chain [0-9]*, position [0-9]*: \([^ ]*\) (.*/\1/p' \
	  $(SCAN_RELEASE)/shift.log | sort > $(SCAN_RELEASE)/unknown.txt
	grep -qx "scan capture: $$(wc -l < $(SCAN_RELEASE)/unknown.txt) registers captured an unknown value" \
	  $(SCAN_RELEASE)/shift.log || { echo "scan release: the bench's count is not the registers named"; exit 1; }
	awk -F '\t' '$$5 == "flop" && $$3 ~ /$(READ_DATA_NAME)/ { print $$3 }' \
	  $(SCAN_RELEASE)/scan_order.tsv | sort > $(SCAN_RELEASE)/read_data.txt
	test $$(wc -l < $(SCAN_RELEASE)/read_data.txt) -eq $(SCAN_RELEASE_UNKNOWN) \
	  || { echo "scan release: the chains hold $$(wc -l < $(SCAN_RELEASE)/read_data.txt) read data registers"; exit 1; }
	comm -23 $(SCAN_RELEASE)/read_data.txt $(SCAN_RELEASE)/unknown.txt > $(SCAN_RELEASE)/missing.txt
	test ! -s $(SCAN_RELEASE)/missing.txt \
	  || { head -5 $(SCAN_RELEASE)/missing.txt; echo "scan release: $$(wc -l < $(SCAN_RELEASE)/missing.txt) read data registers were not named"; exit 1; }

# Check that the other registers named took their unknown values in multi-pulse rounds only
	comm -13 $(SCAN_RELEASE)/read_data.txt $(SCAN_RELEASE)/unknown.txt > $(SCAN_RELEASE)/others.txt
	awk '/^scan capture: unknown value in chain/ && $$10 !~ /$(READ_DATA_NAME)/ && $$11 != "(0"' \
	  $(SCAN_RELEASE)/shift.log > $(SCAN_RELEASE)/others_one_pulse.txt
	test ! -s $(SCAN_RELEASE)/others_one_pulse.txt \
	  || { head -5 $(SCAN_RELEASE)/others_one_pulse.txt; echo "scan release: $$(wc -l < $(SCAN_RELEASE)/others_one_pulse.txt) other registers were named in one-pulse rounds"; exit 1; }

# Count the other registers by unit, the four partition copies together
	units=$$(sed -E 's/^u_lane[0-9]+\//u_lane*\//; s/[.[$$].*//' $(SCAN_RELEASE)/others.txt | sort | uniq -c \
	  | sort -k 1,1nr -k 2 | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $$2, $$1 }'); \
	  echo "scan release: $(SCAN_RELEASE_UNKNOWN) read data registers named, and $$(wc -l < $(SCAN_RELEASE)/others.txt) other registers from multi-pulse rounds$${units:+: $$units}"
	grep -x "SCAN FAIL [0-9]* errors" $(SCAN_RELEASE)/shift.log
	echo "scan release: the capture check named all $(SCAN_RELEASE_UNKNOWN) read data registers"

# Bench runs on the final netlists with the cell checks
NETSIM := $(CHECKS)/netsim
NETSIM_NETLISTS := $(TOP_LAYOUT)/final.v $(LANE_LAYOUT)/final.v
NETSIM_RUNS := mbist idle slot_error workload
NETSIM_TIMEOUT := 3h
NETSIM_BINDS := $(BENCH_DIR)/netlist_binds.sv
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: sim-netlist sim-netlist-faults netsim-cells

# Count the register and latch cells that the checks must find, and stop where the netlists use
# a sequential cell of the kit that tb/netlist_binds.sv does not bind. A cell is sequential when
# its model holds a flip-flop or latch table. The netlists are not prerequisites, because make
# would then check the whole layout chain behind them and could start it again.
# $(call count_cells,NETLIST) gives the instances of the sequential cells in one netlist
count_cells = grep -ohE '^ *sg13g2_[a-z0-9_]+ ' $(1) | tr -d ' ' | grep -xFf $(NETSIM)/sequential_cells.txt

netsim-cells: $(FINAL_NETLISTS)
	mkdir -p $(NETSIM)
	for netlist in $(NETSIM_NETLISTS); do \
	  test -s $$netlist || { echo "$$netlist is missing: build the layout of both levels first"; exit 1; }; \
	done
	awk '/^module /{name = $$2} /ihp_(dff|latch)/{print name}' $(CELL_MODELS) | sort -u \
	  > $(NETSIM)/sequential_cells.txt
	test -s $(NETSIM)/sequential_cells.txt || { echo "no sequential cell found in $(CELL_MODELS)"; exit 1; }
	$(call count_cells,$(NETSIM_NETLISTS)) | sort | uniq -c > $(NETSIM)/used_cells.txt
	cat $(NETSIM)/used_cells.txt
	while read count cell; do \
	  grep -q "^bind $$cell " $(NETSIM_BINDS) || { echo "$$cell is used but carries no check"; exit 1; }; \
	done < $(NETSIM)/used_cells.txt
	partitions=$$(grep -cE '^ *imb_lane ' $(TOP_LAYOUT)/final.v); \
	  lane_registers=$$($(call count_cells,$(LANE_LAYOUT)/final.v) | grep -c df || true); \
	  lane_latches=$$($(call count_cells,$(LANE_LAYOUT)/final.v) | grep -vc df || true); \
	  top_registers=$$($(call count_cells,$(TOP_LAYOUT)/final.v) | grep -c df || true); \
	  top_latches=$$($(call count_cells,$(TOP_LAYOUT)/final.v) | grep -vc df || true); \
	  echo "imb_lane $$lane_registers $$lane_latches" > $(NETSIM)/expected_cells.txt; \
	  echo "imb $$((top_registers + partitions * lane_registers)) $$((top_latches + partitions * lane_latches))" \
	    >> $(NETSIM)/expected_cells.txt; \
	  echo "cell checks expected: $$partitions partitions of $$lane_registers registers and $$lane_latches latches, top $$top_registers and $$top_latches"

# One run on the netlists, judged by its exit, its verdict line and the cell checks' count
# $(call netsim_run,NAME,SOURCES,TOP,PLUSARGS,VERDICT,LEVEL)
netsim_run = echo "netlist run $(1): $(3) $(4)"; start=$$SECONDS; status=0; \
  timeout $(NETSIM_TIMEOUT) $(call simulate_cells,$(2),$(3),$(4)) > $(NETSIM)/$(1).log 2>&1 || status=$$?; \
  grep -E "^($(1): |FIGURE |cell checks: judging)|X on " $(NETSIM)/$(1).log | head -25 || true; \
  test $$status -eq 0 || { tail -20 $(NETSIM)/$(1).log; echo "netlist run $(1) ended with exit $$status"; exit 1; }; \
  grep -qx "$(5)" $(NETSIM)/$(1).log || { tail -20 $(NETSIM)/$(1).log; echo "netlist run $(1): no $(5)"; exit 1; }; \
  read level registers latches < <(grep "^$(6) " $(NETSIM)/expected_cells.txt); \
  grep -qx "cell checks: $$registers registers and $$latches latches, 0 unknown" $(NETSIM)/$(1).log \
    || { grep "^cell checks:" $(NETSIM)/$(1).log; \
         echo "netlist run $(1): expected $$registers registers and $$latches latches checked, none unknown"; exit 1; }; \
  echo "netlist run $(1): $(5), $$registers registers and $$latches latches known, $$((SECONDS - start)) s" \
    | tee -a $(NETSIM)/results.txt

# The review's runs R1 to R4 and both reset benches on the final netlists
sim-netlist: netsim-cells
	rm -f $(NETSIM)/results.txt
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/imb.json"))["bench"]["plusargs"]))' \
	  > $(NETSIM)/bench_runs.txt
	for run in $(NETSIM_RUNS); do \
	  plusargs=$$(grep -E "^\+test=$$run( |$$)" $(NETSIM)/bench_runs.txt) \
	    || { echo "run $$run is not in designs/imb.json"; exit 1; }; \
	  $(call netsim_run,$$run,rtl/imb_pkg.sv $(NETSIM_NETLISTS) -f $(BENCH_DIR)/bench.f,imb_tb,$$plusargs +period_ns=6.25,BENCH PASS,imb); \
	done
	$(call netsim_run,lane_reset_tb,$(LANE_LAYOUT)/final.v $(BENCH_DIR)/lane_reset_tb.sv $(BENCH_DIR)/imb_bench_pkg.sv,lane_reset_tb,,RESET PASS,imb_lane)
	$(call netsim_run,imb_reset_tb,$(NETSIM_NETLISTS) $(BENCH_DIR)/imb_reset_tb.sv $(BENCH_DIR)/imb_bench_pkg.sv,imb_reset_tb,,RESET PASS,imb)
	echo "netlist runs: all $$(wc -l < $(NETSIM)/results.txt) passed on the final netlists"

# Show the cell check failing on a partition netlist whose slot_errors[0] register has its reset
# pin tied inactive. The register keeps its unknown start value, since the reset bench makes no
# rotation error, and no port shows it, so only the cell check can see it.
NETSIM_FAULT_CELL := u_packet.slot_errors[0]$$_DFFE_PN0P_

sim-netlist-faults: netsim-cells
	mkdir -p $(NETSIM)/faults
	sed '/u_packet\.slot_errors\[0\]\$$_DFFE_PN0P_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
	  $(LANE_LAYOUT)/final.v > $(NETSIM)/faults/lane_no_reset.v
	diff $(LANE_LAYOUT)/final.v $(NETSIM)/faults/lane_no_reset.v | tee $(NETSIM)/faults/lane_no_reset.diff || true
	test $$(grep -c '^>' $(NETSIM)/faults/lane_no_reset.diff) -eq 1
	status=0; \
	  timeout $(NETSIM_TIMEOUT) $(call simulate_cells,$(NETSIM)/faults/lane_no_reset.v $(BENCH_DIR)/lane_reset_tb.sv $(BENCH_DIR)/imb_bench_pkg.sv,lane_reset_tb,) \
	  > $(NETSIM)/faults/lane_reset_tb.log 2>&1 || status=$$?; \
	  grep -E "^(cell checks|RESET)|X on " $(NETSIM)/faults/lane_reset_tb.log || true; \
	  test $$status -ne 0 -a $$status -ne 124 \
	    || { echo "the register without reset ended with exit $$status"; exit 1; }
	grep -qF 'X on register lane_reset_tb.dut.$(NETSIM_FAULT_CELL) at ' $(NETSIM)/faults/lane_reset_tb.log
	grep -qE "^cell checks: [0-9]+ registers and [0-9]+ latches, 1 unknown$$" $(NETSIM)/faults/lane_reset_tb.log
	echo "cell checks: the register without reset was found"

# Idle power against the sustained workload
# The bench's workload and idle runs go through the final netlists of both levels, and each is powered
# at the typical corner with the wires extracted from the routed databases.
POWER := $(CHECKS)/power
POWER_FAULTS := $(POWER)/faults
POWER_SOURCES := rtl/imb_pkg.sv $(TOP_LAYOUT)/final.v
POWER_BENCH := $(BENCH_DIR)/power_dump.sv $(filter $(BENCH_DIR)/%,$(shell cat $(BENCH_DIR)/bench.f $(BENCH_DIR)/kit.f))

# The specification's limit on idle standard-cell power, in percent of the sustained workload's
IDLE_POWER_LIMIT := 15

# Highest share of the idle window's edges that a partition's root clock may pass, in percent
# A sleeping partition passes none, and the margin only takes up the timer's rounding of the dump.
IDLE_LANE_LIMIT := 1

.PHONY: power-idle power-idle-faults

# Extract each level's wires with the flow's rules
power_layout_imb := $(TOP_LAYOUT)
power_layout_imb_lane := $(LANE_LAYOUT)
$(POWER)/imb.spef.sum: $(TOP_LAYOUT)/final.odb
$(POWER)/imb_lane.spef.sum: $(LANE_LAYOUT)/final.odb
$(POWER)/%.spef.sum: FORCE
	@$(call inputs,$@,$(power_layout_$*)/final.odb flow/extract.tcl flow/settings.tcl)

$(POWER)/%.spef: $(POWER)/%.spef.sum
	start=$$SECONDS; \
	  LEVEL=$* BUILD=$(power_layout_$*) THREADS=$(THREADS) CORNER=typ LANE_VIEWS=$(LANE_LAYOUT)/imb_lane SPEF=$@ \
	  $(PNR_RUN) flow/extract.tcl > $(POWER)/extract_$*.log 2>&1 \
	  || { tail -20 $(POWER)/extract_$*.log; echo "power: extraction of $* failed"; exit 1; }; \
	  echo "power: extracted $* in $$((SECONDS - start)) s"

# Simulate a run on the netlists and dump its window: $(call power_dump,RUN,LANE_NETLIST,STEM,PLUSARGS)
power_dump = rm -f $(3).vcd $(3).window; \
  echo "power: $(1) run on the final netlists$(if $(4), with $(4)), dumping its window"; start=$$SECONDS; \
  $(call simulate_power,$(POWER_SOURCES) $(2),$(1),$(3).vcd,$(3).window,$(4)) > $(3).sim.log 2>&1 \
    || { tail -20 $(3).sim.log; echo "power: the $(1) run failed"; exit 1; }; \
  tail -1 $(3).sim.log | grep -qx "BENCH PASS" \
    || { tail -20 $(3).sim.log; echo "power: the $(1) run did not end in BENCH PASS"; exit 1; }; \
  grep "^POWER WINDOW" $(3).sim.log && test -s $(3).window \
    || { grep "^POWER FAIL" $(3).sim.log; echo "power: the $(1) run gave no window"; exit 1; }; \
  echo "power: $(1) run took $$((SECONDS - start)) s"

# Power one dumped window: $(call power_analysis,RUN,DUMP_STEM,LANE_NETLIST,STEM)
power_analysis = echo "power: $(1) power from $(2).vcd"; start=$$SECONDS; \
  LEVEL=imb BUILD=$(TOP_LAYOUT) THREADS=$(THREADS) LANE_VIEWS=$(LANE_LAYOUT)/imb_lane RUN=$(1) \
  VCD=$(2).vcd WINDOW=$(2).window TOP_NETLIST=$(TOP_LAYOUT)/final.v LANE_NETLIST=$(3) \
  TOP_SPEF=$(POWER)/imb.spef LANE_SPEF=$(POWER)/imb_lane.spef SDC=constraints/imb.sdc \
  FIGURES=$(4).power REPORT=$(4).rpt INSTANCES=$(4).instances.tsv $(PNR_RUN) flow/power.tcl > $(4).power.log 2>&1 \
    || { tail -20 $(4).power.log; echo "power: the $(1) power analysis failed"; exit 1; }; \
  grep "^POWER \|^Root clock" $(4).power.log; \
  echo "power: $(1) power took $$((SECONDS - start)) s"

# Compare idle with the workload: $(call power_compare,IDLE_FIGURES)
power_compare = $(PYTHON) scripts/idle_power.py --workload $(POWER)/workload.power --idle $(1) \
  --limit $(IDLE_POWER_LIMIT) --lane-limit $(IDLE_LANE_LIMIT)

# Dump each run's window, which the wrapper writes beside the dump
$(POWER)/%.sim.sum: $(FINAL_NETLISTS) FORCE
	@$(call inputs,$@,$(POWER_SOURCES) $(LANE_LAYOUT)/final.v $(POWER_BENCH) tests/cases/$*.stim tests/cases/$*.exp)

$(POWER)/%.vcd: $(POWER)/%.sim.sum
	@$(call power_dump,$*,$(LANE_LAYOUT)/final.v,$(POWER)/$*)

# Power each run
$(POWER)/%.power: $(POWER)/%.vcd $(POWER)/imb.spef $(POWER)/imb_lane.spef flow/power.tcl \
  flow/settings.tcl constraints/imb.sdc
	@$(call power_analysis,$*,$(POWER)/$*,$(LANE_LAYOUT)/final.v,$(POWER)/$*)

power-idle: $(POWER)/workload.power $(POWER)/idle.power
	$(call power_compare,$(POWER)/idle.power) | tee $(POWER)/idle_power.txt

# Show the check failing on the workload's activity taken as idle, on a partition netlist whose root
# clock gate enable is tied high, which keeps all four partitions' trees running while they sleep,
# and on an idle run in which the bench holds only u_lane2's root gate open.
# The enable goes to the net of the partition's first tie-high cell rather than to a literal, which the
# timer would take for an undriven input without activity.
power-idle-faults: $(POWER)/workload.power $(POWER)/imb.spef $(POWER)/imb_lane.spef
	mkdir -p $(POWER_FAULTS)
	@$(call power_analysis,idle,$(POWER)/workload,$(LANE_LAYOUT)/final.v,$(POWER_FAULTS)/workload_as_idle)
	if $(call power_compare,$(POWER_FAULTS)/workload_as_idle.power) > $(POWER_FAULTS)/workload_as_idle.txt; \
	  then cat $(POWER_FAULTS)/workload_as_idle.txt; echo "the workload's activity passed as idle"; exit 1; fi
	grep "^idle power:\|^FAIL" $(POWER_FAULTS)/workload_as_idle.txt
	grep -q "^FAIL idle standard-cell power 100.0% of the workload's" $(POWER_FAULTS)/workload_as_idle.txt
	high=$$(grep -m 1 -o 'sg13g2_tiehi [^(]*(\.L_HI([A-Za-z0-9_]*))' $(LANE_LAYOUT)/final.v | sed 's/.*L_HI(\([A-Za-z0-9_]*\)).*/\1/'); \
	  test -n "$$high" || { echo "power: no tie-high net in the partition netlist"; exit 1; }; \
	  sed "/^ sg13g2_slgcp_1 \\\\u_root_gate\\.u_cell /s/\\.GATE([^)]*)/.GATE($$high)/" $(LANE_LAYOUT)/final.v \
	  > $(POWER_FAULTS)/lane_awake.v
	diff $(LANE_LAYOUT)/final.v $(POWER_FAULTS)/lane_awake.v | tee $(POWER_FAULTS)/lane_awake.diff || true
	test $$(grep -c '^>' $(POWER_FAULTS)/lane_awake.diff) -eq 1
	@$(call power_dump,idle,$(POWER_FAULTS)/lane_awake.v,$(POWER_FAULTS)/idle_awake)
	@$(call power_analysis,idle,$(POWER_FAULTS)/idle_awake,$(POWER_FAULTS)/lane_awake.v,$(POWER_FAULTS)/idle_awake)
	if $(call power_compare,$(POWER_FAULTS)/idle_awake.power) > $(POWER_FAULTS)/idle_awake.txt; \
	  then cat $(POWER_FAULTS)/idle_awake.txt; echo "the partitions' open root gates passed"; exit 1; fi
	grep "^idle power:\|^FAIL\|^partition" $(POWER_FAULTS)/idle_awake.txt
	grep -Eq "^FAIL idle standard-cell power [0-9.]+% of the workload's, over the specification's" \
	  $(POWER_FAULTS)/idle_awake.txt
	test $$(grep -c "^FAIL partition u_lane[0-3] root clock" $(POWER_FAULTS)/idle_awake.txt) -eq 4

# Keep one partition awake through the idle run
# Its share of the idle power stays under the ratio's limit, so only its root clock's edges fail it.
	@$(call power_dump,idle,$(LANE_LAYOUT)/final.v,$(POWER_FAULTS)/idle_lane2,+awake_partition=2)
	@$(call power_analysis,idle,$(POWER_FAULTS)/idle_lane2,$(LANE_LAYOUT)/final.v,$(POWER_FAULTS)/idle_lane2)
	if $(call power_compare,$(POWER_FAULTS)/idle_lane2.power) > $(POWER_FAULTS)/idle_lane2.txt; \
	  then cat $(POWER_FAULTS)/idle_lane2.txt; echo "one partition's open root gate passed"; exit 1; fi
	grep "^idle power:\|^FAIL\|^partition" $(POWER_FAULTS)/idle_lane2.txt
	grep -q "^idle power: .*: FAIL$$" $(POWER_FAULTS)/idle_lane2.txt
	grep -Eq "^FAIL partition u_lane2 root clock ran [0-9]+ of the idle window's [0-9]+ edges" \
	  $(POWER_FAULTS)/idle_lane2.txt
	test $$(grep -c "^FAIL" $(POWER_FAULTS)/idle_lane2.txt) -eq 1
	echo "power: all three faults failed the idle power check"

# Combined IR drop of the top and its partitions
# The top's routed layout is merged with four copies of the routed partition, each placed where its
# instance stands, and the supply network of the whole block is solved at once, one net per session.
# Each instance takes its sign-off power-virus power times IR_POWER_SCALE, and each net is fed at the
# floorplan's taps. The power tables come from the whole sign-off runs of both levels. Beside the map
# of the die, each net gets a map of its worst partition on a fine grid, with the sorted arrays.
IR := $(CHECKS)/ir
IR_SIGNOFF_TOP := $(TOP_SIGNOFF)
IR_SIGNOFF_LANE := $(LANE_SIGNOFF)
IR_SUPPLY_VOLTS := 1.2
IR_POWER_SCALE := 1.25
IR_LIMIT_PCT := 2.0
IR_TAPS := build/imb/taps.csv
IR_INPUTS := $(TOP_LAYOUT)/final.def $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/imb_lane.lef $(IR_TAPS) \
  $(IR_SIGNOFF_TOP)/power/instances.tsv $(IR_SIGNOFF_TOP)/report.json \
  $(IR_SIGNOFF_LANE)/power/instances.tsv $(IR_SIGNOFF_LANE)/report.json

.PHONY: ir-combined ir-combined-faults ir-idle ir-levels ir-pictures

# Stop unless every input is there: $(call ir_require,FILES,HINT)
ir_require = for file in $(1); do \
    test -f $$file || { echo "IR-FAIL missing $$file$(2)"; exit 1; }; \
  done
ir_inputs = $(call ir_require,$(IR_INPUTS))

# Merge the layouts with given power tables: $(call ir_merge_layouts,FOLDER,OPTIONS)
ir_merge_layouts = $(PYTHON) flow/ir_merge.py --top-def $(TOP_LAYOUT)/final.def \
  --partition-def $(LANE_LAYOUT)/final.def --master imb_lane \
  $(addprefix --lef ,$(LAYOUT_LEFS) $(LANE_LAYOUT)/imb_lane.lef) \
  --out $(1)/merged.def --power-out $(1)/power.tsv --outlines-out $(1)/outlines.csv $(2)

# Merge the layouts and sign-off's power tables: $(call ir_merge,FOLDER,OPTIONS)
ir_merge = $(call ir_merge_layouts,$(1),--top-power $(IR_SIGNOFF_TOP)/power/instances.tsv \
  --partition-power $(IR_SIGNOFF_LANE)/power/instances.tsv --top-report $(IR_SIGNOFF_TOP)/report.json \
  --partition-report $(IR_SIGNOFF_LANE)/report.json $(2))

# Solve one net on one thread, with the run time and peak memory at the end of the log:
# $(call ir_solve,FOLDER,NET,TAPS)
ir_solve = IR_BUILD=$(1) NET=$(2) TAPS=$(3) MERGED_DEF=$(1)/merged.def POWER_TABLE=$(1)/power.tsv \
  SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) POWER_SCALE=$(IR_POWER_SCALE) THREADS=1 \
  /usr/bin/time -f "$(2) session: %e s, %M kB at most" $(PNR_RUN) flow/ir_combined.tcl

# Solve both nets side by side and report them with their maps: $(call ir_analysis,FOLDER,OPTIONS)
ir_analysis = echo "ir: solving VDD and VSS side by side, logs in $(1)/VDD.log and $(1)/VSS.log"; \
  $(call ir_solve,$(1),VDD,$(IR_TAPS)) 2>&1 | tee $(1)/VDD.log | sed -u "s/^/VDD: /" & vdd=$$!; \
  $(call ir_solve,$(1),VSS,$(IR_TAPS)) 2>&1 | tee $(1)/VSS.log | sed -u "s/^/VSS: /" & vss=$$!; \
  status=0; \
  wait $$vdd || status=1; \
  wait $$vss || status=1; \
  if [ $$status -ne 0 ]; then echo "IR-FAIL the solver stopped, see $(1)/VDD.log and $(1)/VSS.log"; exit 1; fi; \
  $(PYTHON_EXE) flow/ir_report.py --folder $(1) --power-table $(1)/power.tsv --scale $(IR_POWER_SCALE) \
    --supply $(IR_SUPPLY_VOLTS) --outlines $(1)/outlines.csv --taps $(IR_TAPS) --merged-def $(1)/merged.def \
    $(addprefix --lef ,$(LAYOUT_LEFS)) $(2) | tee $(1)/report.log

ir-combined:
	@$(ir_inputs)
	rm -rf $(IR)
	mkdir -p $(IR)
	@start=$$SECONDS; \
	  echo "ir: merging the top and its partitions into $(IR)/merged.def"; \
	  $(call ir_merge,$(IR)) | tee $(IR)/merge.log; \
	  $(call ir_analysis,$(IR),--signoff-report $(IR_SIGNOFF_TOP)/report.json --limit-pct $(IR_LIMIT_PCT) \
	    --picture $(IR)/ir_combined.png --zoom-picture $(IR)/ir_combined_zoom); \
	  echo "ir: took $$((SECONDS - start)) s"

# Idle IR drop
# The same network is solved with each cell's power from the flow's analysis of the idle run, which
# make power-idle writes, scaled by IR_POWER_SCALE like the virus so that the two maps compare. Its
# drop is given and not judged.
IR_IDLE := $(CHECKS)/ir_idle
IR_IDLE_RUN := $(POWER)/idle
IR_IDLE_INPUTS := $(IR_IDLE_RUN).instances.tsv $(IR_IDLE_RUN).power

ir-idle:
	@$(ir_inputs)
	@$(call ir_require,$(IR_IDLE_INPUTS),$(comma) which make power-idle writes)
	rm -rf $(IR_IDLE)
	mkdir -p $(IR_IDLE)
	@start=$$SECONDS; \
	  echo "ir: merging the top and its partitions with the idle run's power into $(IR_IDLE)/merged.def"; \
	  $(call ir_merge_layouts,$(IR_IDLE),--block-power $(IR_IDLE_RUN).instances.tsv \
	    --block-figures $(IR_IDLE_RUN).power) | tee $(IR_IDLE)/merge.log; \
	  $(call ir_analysis,$(IR_IDLE),--figures $(IR_IDLE_RUN).power --load idle --picture $(IR_IDLE)/ir_idle.png \
	    --zoom-picture $(IR_IDLE)/ir_idle_zoom); \
	  echo "ir: took $$((SECONDS - start)) s"

# Drop of each level alone
# Each level's map is drawn from the voltage at every cell pin that its sign-off run's IR check
# wrote, at power-virus power as sign-off ran it. The figures are sign-off's, and nothing is judged.
IR_LEVELS := $(CHECKS)/ir_levels
IR_LEVEL_INPUTS := $(foreach run,$(IR_SIGNOFF_LANE) $(IR_SIGNOFF_TOP),$(run)/power/instances.tsv \
  $(foreach net,VDD VSS,$(run)/ir/$(net).log $(run)/ir/$(net).voltage.csv))

# Map one level: $(call ir_level,LEVEL,SIGNOFF_RUN,OPTIONS)
ir_level = $(PYTHON_EXE) flow/ir_levels.py --level $(1) --ir-folder $(2)/ir --power-table $(2)/power/instances.tsv \
  --supply $(IR_SUPPLY_VOLTS) --def $(if $(filter imb_lane,$(1)),$(LANE_LAYOUT),build/$(1))/final.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --picture $(IR_LEVELS)/ir_$(1).png $(3) | tee $(IR_LEVELS)/$(1).log

ir-levels:
	@$(call ir_require,$(IR_LEVEL_INPUTS) $(TOP_LAYOUT)/final.def $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/imb_lane.lef $(IR_TAPS))
	rm -rf $(IR_LEVELS)
	mkdir -p $(IR_LEVELS)
	@start=$$SECONDS; \
	  $(call ir_level,imb_lane,$(IR_SIGNOFF_LANE)); \
	  $(call ir_level,imb,$(IR_SIGNOFF_TOP),--lef $(LANE_LAYOUT)/imb_lane.lef --master imb_lane --taps $(IR_TAPS)); \
	  echo "ir: took $$((SECONDS - start)) s"

# Copy the maps that the documents show
IR_PICTURES := $(IR)/ir_combined.png $(IR)/ir_combined_zoom_VDD.png $(IR)/ir_combined_zoom_VSS.png \
  $(IR_IDLE)/ir_idle.png $(IR_LEVELS)/ir_imb_lane.png $(IR_LEVELS)/ir_imb.png

ir-pictures:
	@$(call ir_require,$(IR_PICTURES),$(comma) which make ir-combined$(comma) ir-idle and ir-levels draw)
	cp $(IR_PICTURES) doc/images/
	@ls -l $(addprefix doc/images/,$(notdir $(IR_PICTURES))) | awk '{ print "ir: " $$NF ", " $$5 " bytes" }'

# Show the analysis failing on two bad inputs: the first VDD tap moved 60 um north, off its collector
# rail, and the merge with the TopMetal1 straps of u_lane1 left out, which cuts its rails off the top
IR_FAULTS := $(IR)/faults
ir-combined-faults:
	@$(ir_inputs)
	rm -rf $(IR_FAULTS)
	mkdir -p $(IR_FAULTS)/tap $(IR_FAULTS)/straps
	awk -F, -v OFS=, '$$1 == "VDD" && !moved { $$4 = sprintf("%.2f", $$4 + 60); moved = 1 } { print }' \
	  $(IR_TAPS) > $(IR_FAULTS)/tap/taps.csv
	diff $(IR_TAPS) $(IR_FAULTS)/tap/taps.csv | tee $(IR_FAULTS)/tap/taps.diff || true
	test $$(grep -c '^>' $(IR_FAULTS)/tap/taps.diff) -eq 1
	$(call ir_merge,$(IR_FAULTS)/tap) > $(IR_FAULTS)/tap/merge.log
	@echo "ir faults: solving VDD with the moved tap"
	if $(call ir_solve,$(IR_FAULTS)/tap,VDD,$(IR_FAULTS)/tap/taps.csv) > $(IR_FAULTS)/tap/VDD.log 2>&1; then \
	  tail -n 12 $(IR_FAULTS)/tap/VDD.log; echo "ir faults: the moved tap passed"; exit 1; fi
	grep "^IR-FAIL" $(IR_FAULTS)/tap/VDD.log
	grep -q "^IR-FAIL supply tap VDD at (.*) um is on no TopMetal2 wire of VDD$$" $(IR_FAULTS)/tap/VDD.log
	@echo "ir faults: merging with the TopMetal1 straps of u_lane1 left out"
	$(call ir_merge,$(IR_FAULTS)/straps,--leave-out u_lane1:TopMetal1) | tee $(IR_FAULTS)/straps/merge.log
	@echo "ir faults: solving VDD without those straps"
	if $(call ir_solve,$(IR_FAULTS)/straps,VDD,$(IR_TAPS)) > $(IR_FAULTS)/straps/VDD.log 2>&1; then \
	  tail -n 12 $(IR_FAULTS)/straps/VDD.log; echo "ir faults: the partition without straps passed"; exit 1; fi
	grep -m 3 "PSM-0038" $(IR_FAULTS)/straps/VDD.log
	grep "^\[ERROR PSM-0069\] Check connectivity failed on VDD\.$$" $(IR_FAULTS)/straps/VDD.log
	test ! -e $(IR_FAULTS)/straps/VDD.voltage.csv
	@echo "ir faults: the moved tap and the partition without straps both failed"

# Dynamic voltage drop inputs
# Each instance of the top and its partitions gets the window in which it can switch, from a timing
# session of each level in the functional mode at the typical corner, the power's, with sign-off's
# typical parasitics. The partitions' windows are shifted by the top's clock arrival at their clock
# pin, and the names are those of the merged power table. Each cell master gets its capacitance
# between VDD and VSS: the decaps and a few cells simulated with the kit's netlist and typical models,
# the rest scaled from area. Each layer of the grid gets its area and edge capacitance from the
# technology LEF.
DYNAMIC := $(CHECKS)/dynamic
DYNAMIC_INPUT := $(DYNAMIC)/inputs
DYNAMIC_THREADS := 4
dynamic_build_imb_lane = $(LANE_LAYOUT)
dynamic_build_imb = $(TOP_LAYOUT)
dynamic_spef_imb_lane = $(LANE_SIGNOFF)/parasitics/typ_1p20V_25C.spef
dynamic_spef_imb = $(TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
DYNAMIC_POWER := $(IR)/power.tsv
DYNAMIC_INPUTS := $(LANE_LAYOUT)/final.odb $(LANE_LAYOUT)/final.def $(LANE_LAYOUT)/imb_lane_typ.lib \
  $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(dynamic_spef_imb_lane) $(dynamic_spef_imb)
NGSPICE ?= ngspice
SPICE_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
CELL_NETLIST := $(KIT)/sg13g2_stdcell/spice/sg13g2_stdcell.spice

# Cells simulated besides the decaps: small logic, the commonest logic cell, the scan flop and the
# clock tree's buffers
DYNAMIC_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_a22oi_1 sg13g2_sdfrbpq_1 sg13g2_buf_8 sg13g2_buf_16

.PHONY: dynamic-inputs dynamic-inputs-faults

# Time one level into a window table: $(call dynamic_session,LEVEL,TABLE,SETTINGS)
dynamic_session = LEVEL=$(1) BUILD=$(dynamic_build_$(1)) LANE_VIEWS=$(LANE_LAYOUT)/imb_lane CORNER=typ \
  THREADS=$(DYNAMIC_THREADS) SPEF=$(dynamic_spef_$(1)) SDC=constraints/$(1).sdc WINDOWS=$(2) $(3) \
  $(PNR_RUN) flow/switch_windows.tcl > $(basename $(2)).log 2>&1

# Simulate the cells of a netlist and scale the rest: $(call cell_caps,FOLDER,NETLIST)
cell_caps = $(PYTHON) flow/cell_caps.py --netlist $(2) \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --models $(SPICE_MODELS)/models/cornerMOSlv.lib --model-corner mos_tt --temperature 25 \
  --diodes $(SPICE_MODELS)/models/diodes.lib --osdi $(SPICE_MODELS)/osdi/psp103.osdi --ngspice $(NGSPICE) \
  --def $(LANE_LAYOUT)/final.def --def $(TOP_LAYOUT)/final.def --characterize $(DYNAMIC_CELLS) \
  --macro RM_IHPSG13_1P_256x32_c2_bm_bist --partition imb_lane \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --work $(1)/decks \
  --cell-caps $(1)/cell_caps.csv --layer-caps $(1)/layer_caps.csv --summary $(1)/caps_summary.txt

dynamic-inputs:
	@$(call ir_require,$(DYNAMIC_INPUTS))
	@$(call ir_require,$(DYNAMIC_POWER),$(comma) which make ir-combined writes)
	rm -rf $(DYNAMIC_INPUT)
	mkdir -p $(DYNAMIC_INPUT)
	@start=$$SECONDS; \
	  $(foreach level,imb_lane imb,echo "windows: timing $(level) in $(DYNAMIC_INPUT)/$(level).log"; \
	    $(call dynamic_session,$(level),$(DYNAMIC_INPUT)/$(level).csv) \
	      || { tail -n 25 $(DYNAMIC_INPUT)/$(level).log; exit 1; }; \
	    grep "^Drivers\|^Wrote\|^switching windows" $(DYNAMIC_INPUT)/$(level).log;) \
	  echo "windows: sessions took $$((SECONDS - start)) s"
	$(PYTHON) flow/switch_windows.py --top $(DYNAMIC_INPUT)/imb.csv --partition $(DYNAMIC_INPUT)/imb_lane.csv \
	  --master imb_lane --power-table $(DYNAMIC_POWER) --windows $(DYNAMIC_INPUT)/windows.csv \
	  --summary $(DYNAMIC_INPUT)/windows_summary.txt
	@start=$$SECONDS; \
	  $(call cell_caps,$(DYNAMIC_INPUT),$(CELL_NETLIST)); \
	  echo "caps: took $$((SECONDS - start)) s"

# Show both scripts failing: the partition timed with the clock gate of its first sorted array
# disabled, which leaves 784 registers without a clock arrival, and the decaps simulated from a
# netlist whose decap_4 lost both its devices
DYNAMIC_INPUT_FAULTS := $(DYNAMIC_INPUT)/faults
DYNAMIC_INPUT_FAULT_GATE := u_detector.u_window.g_array[0].u_gate.u_cell

dynamic-inputs-faults:
	@$(call ir_require,$(DYNAMIC_INPUTS))
	rm -rf $(DYNAMIC_INPUT_FAULTS)
	mkdir -p $(DYNAMIC_INPUT_FAULTS)/gate $(DYNAMIC_INPUT_FAULTS)/decap
	printf 'source constraints/imb_lane.sdc\nset_disable_timing [get_cells {%s}]\n' '$(DYNAMIC_INPUT_FAULT_GATE)' \
	  > $(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.sdc
	@echo "windows faults: timing the partition with $(DYNAMIC_INPUT_FAULT_GATE) disabled"
	if $(call dynamic_session,imb_lane,$(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.csv,SDC=$(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.sdc); then \
	  tail -n 5 $(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.log; echo "windows faults: the disabled gate passed"; exit 1; fi
	grep -m 3 "^WINDOWS-FAIL" $(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.log
	grep -q "^WINDOWS-FAIL register u_detector\.u_window\.g_array\[0\]\.stored\[.* has no clock arrival$$" \
	  $(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.log
	grep "^switching windows: imb_lane: FAIL, 785 findings$$" $(DYNAMIC_INPUT_FAULTS)/gate/imb_lane.log
	awk '/^\.subckt sg13g2_decap_4 /{ cell = 1 } /^\.ends/{ cell = 0 } !(cell && /^X/)' $(CELL_NETLIST) \
	  > $(DYNAMIC_INPUT_FAULTS)/decap/sg13g2_stdcell.spice
	diff $(CELL_NETLIST) $(DYNAMIC_INPUT_FAULTS)/decap/sg13g2_stdcell.spice | tee $(DYNAMIC_INPUT_FAULTS)/decap/netlist.diff || true
	test $$(grep -c '^<' $(DYNAMIC_INPUT_FAULTS)/decap/netlist.diff) -eq 2
	@echo "caps faults: simulating the decaps without decap_4's devices"
	if $(call cell_caps,$(DYNAMIC_INPUT_FAULTS)/decap,$(DYNAMIC_INPUT_FAULTS)/decap/sg13g2_stdcell.spice) \
	  > $(DYNAMIC_INPUT_FAULTS)/decap/caps.log 2>&1; then \
	  tail -n 5 $(DYNAMIC_INPUT_FAULTS)/decap/caps.log; echo "caps faults: the empty decap passed"; exit 1; fi
	grep "^CAPS-FAIL" $(DYNAMIC_INPUT_FAULTS)/decap/caps.log
	grep -q "^CAPS-FAIL sg13g2_decap_4: capacitance 0.0000 fF .* no device between VDD and VSS$$" \
	  $(DYNAMIC_INPUT_FAULTS)/decap/caps.log
	@echo "dynamic inputs faults: the disabled gate and the empty decap both failed"

# Electromigration of the supply grids
# The combined grid is solved as for the IR drop, at 1.25 times power-virus power and at the
# sustained workload's power, and the solver writes the current of every resistor. Each wire
# segment is held to its layer's limit at its drawn width, each via to its cut layer's limit times
# its cuts, and each tap's current to its stub's width.
EM := $(CHECKS)/em
EM_LOADS := virus workload
EM_WORKLOAD_RUN := $(POWER)/workload
EM_WORKLOAD_INPUTS := $(EM_WORKLOAD_RUN).instances.tsv $(EM_WORKLOAD_RUN).power
em_scale_virus := $(IR_POWER_SCALE)
em_scale_workload := 1
em_label_virus := $(IR_POWER_SCALE) x power-virus power
em_label_workload := the sustained workload's power
em_merge_virus = $(call ir_merge,$(1))
em_merge_workload = $(call ir_merge_layouts,$(1),--block-power $(EM_WORKLOAD_RUN).instances.tsv \
  --block-figures $(EM_WORKLOAD_RUN).power)

.PHONY: em em-faults

# Average-current screen of each level's clock and signal nets
# Each net's whole capacitance, from the flow's typical extraction, is switched at its driver's rate
# in sign-off's power-virus activity, or at 2 f on a clock net, and held to the limit of every layer
# and via that the net uses.
EM_SCREEN := $(EM)/screen
em_screen_build_imb_lane = $(LANE_LAYOUT)
em_screen_build_imb = $(TOP_LAYOUT)
em_screen_activity_imb_lane = $(LANE_SIGNOFF)/activity/activity.tcl
em_screen_activity_imb = $(TOP_SIGNOFF)/activity/activity.tcl
em_screen_partitions_imb_lane := 0
em_screen_partitions_imb := 4
EM_SCREEN_INPUTS := $(POWER)/imb_lane.spef $(POWER)/imb.spef $(em_screen_activity_imb_lane) $(em_screen_activity_imb)

# Write one level's net table: $(call em_screen_nets,LEVEL)
em_screen_nets = mkdir -p $(EM_SCREEN)/$(1) && \
  LEVEL=$(1) BUILD=$(em_screen_build_$(1)) THREADS=1 LANE_VIEWS=$(LANE_LAYOUT)/imb_lane SPEF=$(POWER)/$(1).spef \
  NETS=$(EM_SCREEN)/$(1)/nets.csv $(PNR_RUN) flow/em_screen.tcl > $(EM_SCREEN)/$(1)/nets.log 2>&1 \
  || { tail -20 $(EM_SCREEN)/$(1)/nets.log; echo "em screen: the session of $(1) failed"; exit 1; }

# Screen one level's net table: $(call em_screen_check,LEVEL,NET_TABLE,LOG)
em_screen_check = $(PYTHON) flow/em_screen.py --level $(1) --nets $(2) --activity $(em_screen_activity_$(1)) \
  --partitions $(em_screen_partitions_$(1)) --results $(dir $(3))screen.csv > $(3) 2>&1

# Solve one net with its shapes and currents written: $(call em_solve,FOLDER,NET,SCALE)
em_solve = IR_BUILD=$(1) NET=$(2) TAPS=$(IR_TAPS) MERGED_DEF=$(1)/merged.def POWER_TABLE=$(1)/power.tsv \
  SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) POWER_SCALE=$(3) THREADS=1 EM_SHAPES=$(1)/$(2).shapes.csv \
  EM_CURRENTS=$(1)/$(2).current.csv $(PNR_RUN) flow/ir_combined.tcl > $(1)/$(2).log 2>&1 \
  || { tail -20 $(1)/$(2).log; echo "EM-FAIL the solver stopped on $(2), see $(1)/$(2).log"; exit 1; }

# Check both nets at one load: $(call em_check,FOLDER,SCALE,LABEL,OPTIONS)
em_check = echo "em: solving VDD and VSS in $(1)"; \
  ( $(call em_solve,$(1),VDD,$(2)) ) & vdd=$$!; ( $(call em_solve,$(1),VSS,$(2)) ) & vss=$$!; \
  status=0; wait $$vdd || status=1; wait $$vss || status=1; test $$status -eq 0 || exit 1; \
  $(PYTHON_EXE) flow/em_report.py --folder $(1) --load "$(3)" --supply $(IR_SUPPLY_VOLTS) \
    --power-table $(1)/power.tsv --scale $(2) --outlines $(1)/outlines.csv --taps $(IR_TAPS) $(4) \
    > $(1)/report.log 2>&1; status=$$?; \
  grep "^tap:\|^partition:\|^sram:\|^em: .*worst ratio\|^EM-FAIL\|^electromigration" $(1)/report.log; \
  test $$status -eq 0

em:
	@$(ir_inputs)
	@$(call ir_require,$(EM_WORKLOAD_INPUTS) $(EM_SCREEN_INPUTS),$(comma) which make power-idle and sign-off write)
	rm -rf $(EM)
	@start=$$SECONDS; \
	  $(foreach load,$(EM_LOADS),mkdir -p $(EM)/$(load) && \
	    echo "em: merging the top and its partitions at $(em_label_$(load))" && \
	    $(call em_merge_$(load),$(EM)/$(load)) > $(EM)/$(load)/merge.log && \
	    $(call em_check,$(EM)/$(load),$(em_scale_$(load)),$(em_label_$(load)),--picture $(EM)/$(load)/em \
	      --table $(EM)/$(load)/worst.tsv) && ) \
	  echo "em: took $$((SECONDS - start)) s"
	@echo "em screen: reading both levels' nets"
	( $(call em_screen_nets,imb_lane) ) & lane=$$!; ( $(call em_screen_nets,imb) ) & top=$$!; \
	  status=0; wait $$lane || status=1; wait $$top || status=1; exit $$status
	status=0; \
	  $(foreach level,imb_lane imb, \
	    $(call em_screen_check,$(level),$(EM_SCREEN)/$(level)/nets.csv,$(EM_SCREEN)/$(level)/screen.log) \
	      || status=1; \
	    grep "^  [0-9]* signal nets\|^  [0-9]* nets have no wires\|^em screen: [^r]" \
	      $(EM_SCREEN)/$(level)/screen.log;) \
	  exit $$status
	grep -h "^electromigration" $(foreach load,$(EM_LOADS),$(EM)/$(load)/report.log) > $(EM)/summary.txt
	grep -h "^em screen: .*: \(PASS\|FAIL\)$$" $(EM_SCREEN)/imb_lane/screen.log $(EM_SCREEN)/imb/screen.log \
	  >> $(EM)/summary.txt
	cat $(EM)/summary.txt

# Show the check failing on the top's layout with the south-east VDD tap's stub narrowed from
# 20 um to 2 um, TopMetal2's least width, at power-virus power
EM_FAULTS := $(EM)/faults
EM_FAULT_STUB := NEW TopMetal2 20000 + SHAPE STRIPE ( 2100560 0 ) ( 2100560 23780 )
em-faults:
	@$(ir_inputs)
	rm -rf $(EM_FAULTS)
	mkdir -p $(EM_FAULTS)/stub
	$(call ir_merge,$(EM_FAULTS)/stub) > $(EM_FAULTS)/stub/merge.log
	mv $(EM_FAULTS)/stub/merged.def $(EM_FAULTS)/stub/layout.def
	sed 's/$(EM_FAULT_STUB)/$(subst 20000,2000,$(EM_FAULT_STUB))/' $(EM_FAULTS)/stub/layout.def \
	  > $(EM_FAULTS)/stub/merged.def
	diff $(EM_FAULTS)/stub/layout.def $(EM_FAULTS)/stub/merged.def | tee $(EM_FAULTS)/stub/layout.diff || true
	test $$(grep -c '^>' $(EM_FAULTS)/stub/layout.diff) -eq 1
	@echo "em faults: solving VDD with the narrowed stub"
	$(call em_solve,$(EM_FAULTS)/stub,VDD,$(IR_POWER_SCALE))
	if $(PYTHON_EXE) flow/em_report.py --folder $(EM_FAULTS)/stub --nets VDD --load "$(em_label_virus)" \
	  --supply $(IR_SUPPLY_VOLTS) --power-table $(EM_FAULTS)/stub/power.tsv --scale $(IR_POWER_SCALE) \
	  --outlines $(EM_FAULTS)/stub/outlines.csv --taps $(IR_TAPS) > $(EM_FAULTS)/stub/report.log 2>&1; then \
	  tail -5 $(EM_FAULTS)/stub/report.log; echo "em faults: the narrowed stub passed"; exit 1; fi
	grep "^EM-FAIL\|^electromigration" $(EM_FAULTS)/stub/report.log
	grep -q "^EM-FAIL VDD tap stubs .* mA over its 32.000 mA (2.00 um), ratio .* at (2100.56, 1.00) um" \
	  $(EM_FAULTS)/stub/report.log
	test $$(grep -c "^EM-FAIL VDD .* over its" $(EM_FAULTS)/stub/report.log) -eq 1
	@echo "em faults: the narrowed stub failed"
	@echo "em faults: screening the partition with 3 pF on its root clock gate's output net"
	@$(call ir_require,$(EM_SCREEN)/imb_lane/nets.csv,$(comma) which make em writes)
	mkdir -p $(EM_FAULTS)/screen
	awk -F, -v OFS=, 'NR > 1 && $$12 ~ /(^|;)root gate output(;|$$)/ { $$9 = "3000.00000" } { print }' \
	  $(EM_SCREEN)/imb_lane/nets.csv > $(EM_FAULTS)/screen/nets.csv
	diff $(EM_SCREEN)/imb_lane/nets.csv $(EM_FAULTS)/screen/nets.csv | tee $(EM_FAULTS)/screen/nets.diff || true
	test $$(grep -c '^>' $(EM_FAULTS)/screen/nets.diff) -eq 1
	if $(call em_screen_check,imb_lane,$(EM_FAULTS)/screen/nets.csv,$(EM_FAULTS)/screen/screen.log); then \
	  tail -3 $(EM_FAULTS)/screen/screen.log; echo "em faults: the loaded root gate passed"; exit 1; fi
	grep "^em screen: .* carries\|^em screen: imb_lane" $(EM_FAULTS)/screen/screen.log
	grep -q "^em screen: [^ ]* carries 1.1520 mA against 0.360 mA on Metal1, ratio 3.200$$" \
	  $(EM_FAULTS)/screen/screen.log
	@echo "em faults: the narrowed stub and the loaded root gate both failed"

# Dynamic voltage drop of the supply grids
# The combined grid of the IR check is written as a SPICE deck per net and solved in time, both nets
# in one system, at 1.25 times power-virus power with ideal supplies at the taps. Each instance draws
# its charge per cycle as a triangular pulse over its switching window, and each cell's capacitance
# stands between its VDD and VSS pins. A logic or clock cell's window is at least the least pulse,
# about an output transition. A clock cell's window is its rising edge's, and it draws half its charge
# there and half a period later. The grid's own capacitance goes to the substrate, and the SRAMs' internal decoupling is
# left out. The run first holds every instance at its average current and must give the static check's
# worst drop again.
DYNAMIC_WINDOWS := $(DYNAMIC_INPUT)/windows.csv
DYNAMIC_CELL_CAPS := $(DYNAMIC_INPUT)/cell_caps.csv
DYNAMIC_LAYER_CAPS := $(DYNAMIC_INPUT)/layer_caps.csv
DYNAMIC_TABLES := $(DYNAMIC_WINDOWS) $(DYNAMIC_CELL_CAPS) $(DYNAMIC_LAYER_CAPS)
DYNAMIC_PERIOD_NS := 6.25
DYNAMIC_LIMIT_MV := 60
# The step resolves the least pulse in eight steps. A register's or SRAM's window narrower than two
# steps fails the run, since it holds the cell's own clock-to-output delay.
DYNAMIC_STEP_PS := 12.5
DYNAMIC_LEAST_PULSE_NS := 0.1
SOLVER_PYTHON := /usr/bin/python3

# The load is sign-off's power virus at 1.25 times, or the flow's own power analysis of the workload,
# which the landing checks take in place of a whole sign-off run
DYNAMIC_LOAD := virus
dynamic_require_virus = $(ir_inputs)
dynamic_require_workload = $(call ir_require,$(EM_WORKLOAD_INPUTS) $(TOP_LAYOUT)/final.def $(LANE_LAYOUT)/final.def \
  $(LANE_LAYOUT)/imb_lane.lef $(IR_TAPS))

.PHONY: dynamic-ir dynamic-ir-faults

# Merge the layouts and write both nets' decks: $(call dynamic_network,FOLDER)
dynamic_deck = IR_BUILD=$(1) NET=$(2) TAPS=$(IR_TAPS) MERGED_DEF=$(1)/merged.def POWER_TABLE=$(1)/power.tsv \
  SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) POWER_SCALE=$(em_scale_$(DYNAMIC_LOAD)) THREADS=1 PG_SPICE=$(1)/$(2).sp \
  $(PNR_RUN) flow/ir_combined.tcl > $(1)/$(2).log 2>&1 \
  || { tail -20 $(1)/$(2).log; echo "DYN-FAIL the deck of $(2) was not written, see $(1)/$(2).log"; exit 1; }
dynamic_network = echo "dynamic: merging the top and its partitions at $(em_label_$(DYNAMIC_LOAD)) into $(1)"; \
  $(call em_merge_$(DYNAMIC_LOAD),$(1)) > $(1)/merge.log; \
  echo "dynamic: writing the decks of VDD and VSS"; \
  ( $(call dynamic_deck,$(1),VDD) ) & vdd=$$!; ( $(call dynamic_deck,$(1),VSS) ) & vss=$$!; \
  status=0; wait $$vdd || status=1; wait $$vss || status=1; test $$status -eq 0

# Solve both nets in time, with the run time and peak memory at the end of the log:
# $(call dynamic_solve,FOLDER,OUT,OPTIONS)
dynamic_solve = /usr/bin/time -f "dynamic: solver %e s, %M kB at most" $(SOLVER_PYTHON) flow/dynamic_ir.py \
  --folder $(1) --merged-def $(1)/merged.def --power-table $(1)/power.tsv --scale $(em_scale_$(DYNAMIC_LOAD)) \
  --load "$(em_label_$(DYNAMIC_LOAD))" \
  --supply $(IR_SUPPLY_VOLTS) --period-ns $(DYNAMIC_PERIOD_NS) --windows $(DYNAMIC_WINDOWS) \
  --cell-caps $(DYNAMIC_CELL_CAPS) --layer-caps $(DYNAMIC_LAYER_CAPS) --taps $(IR_TAPS) \
  --limit-mv $(DYNAMIC_LIMIT_MV) --step-ps $(DYNAMIC_STEP_PS) --least-pulse-ns $(DYNAMIC_LEAST_PULSE_NS) \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --out $(2) $(3) > $(2)/dynamic.log 2>&1

dynamic-ir: dynamic-inputs
	@$(dynamic_require_$(DYNAMIC_LOAD))
	@$(call ir_require,$(DYNAMIC_TABLES),$(comma) which flow/switch_windows.tcl and flow/cell_caps.py write)
	rm -rf $(DYNAMIC)/virus
	mkdir -p $(DYNAMIC)/virus
	@start=$$SECONDS; \
	  $(call dynamic_network,$(DYNAMIC)/virus); \
	  echo "dynamic: solving both nets in time, log in $(DYNAMIC)/virus/dynamic.log"; \
	  status=0; $(call dynamic_solve,$(DYNAMIC)/virus,$(DYNAMIC)/virus) || status=1; \
	  grep "^dynamic: \(VDD\|VSS\|[0-9]\)\|^static: [VD]\|^decoupling\|^dynamic: cycle\|^tap\|^charge\|^worst\|^DYN-FAIL\|^dynamic drop\|^dynamic: solver" \
	    $(DYNAMIC)/virus/dynamic.log; \
	  if [ -f $(DYNAMIC)/virus/VDD.worst.csv ]; then \
	    $(PYTHON_EXE) flow/dynamic_map.py --folder $(DYNAMIC)/virus --load "$(em_label_$(DYNAMIC_LOAD))" \
	      --limit-mv $(DYNAMIC_LIMIT_MV) --outlines $(DYNAMIC)/virus/outlines.csv --taps $(IR_TAPS) \
	      --picture $(DYNAMIC)/virus/dynamic || status=1; \
	  fi; \
	  grep "^dynamic drop\|^static: [VD]\|^worst: .* \(top\|partitions\):" $(DYNAMIC)/virus/dynamic.log \
	    > $(DYNAMIC)/summary.txt || { echo "DYN-FAIL no verdict in $(DYNAMIC)/virus/dynamic.log"; status=1; }; \
	  echo "dynamic: took $$((SECONDS - start)) s"; \
	  exit $$status

# Show the check failing on two bad inputs: the VDD deck with the sources of its first tap removed,
# which opens that tap, and the registers of u_lane0's first sorted array drawing their charge in
# one picosecond. Both must fail before the system is factorized.
DYNAMIC_FAULTS := $(DYNAMIC)/faults
DYNAMIC_FAULT_ARRAY := u_lane0/u_detector.u_window.g_array[0].stored
dynamic-ir-faults: dynamic-inputs dynamic-inputs-faults
	@$(dynamic_require_$(DYNAMIC_LOAD))
	@$(call ir_require,$(DYNAMIC_TABLES),$(comma) which flow/switch_windows.tcl and flow/cell_caps.py write)
	rm -rf $(DYNAMIC_FAULTS)
	mkdir -p $(DYNAMIC_FAULTS)/network $(DYNAMIC_FAULTS)/tap $(DYNAMIC_FAULTS)/pulse
	@$(call dynamic_network,$(DYNAMIC_FAULTS)/network)
	@echo "dynamic faults: removing the sources of the first VDD tap from the deck"
	for file in merged.def power.tsv VDD.log VDD.vsrc VDD.voltage.csv VSS.sp VSS.log VSS.vsrc VSS.voltage.csv; do \
	  ln -s ../network/$$file $(DYNAMIC_FAULTS)/tap/$$file; done
	read x y < <(awk -F, '$$1 == "VDD" { print $$3 * 1000, $$4 * 1000; exit }' $(IR_TAPS)); \
	  awk -v x=$$x -v y=$$y '/^V/ { split($$2, part, "_"); \
	    if ((part[3] - x) ^ 2 <= 20000 ^ 2 && (part[4] - y) ^ 2 <= 20000 ^ 2) next } { print }' \
	    $(DYNAMIC_FAULTS)/network/VDD.sp > $(DYNAMIC_FAULTS)/tap/VDD.sp
	removed=$$(( $$(grep -c '^V' $(DYNAMIC_FAULTS)/network/VDD.sp) - $$(grep -c '^V' $(DYNAMIC_FAULTS)/tap/VDD.sp) )); \
	  echo "dynamic faults: $$removed sources removed"; test $$removed -gt 0
	if $(call dynamic_solve,$(DYNAMIC_FAULTS)/tap,$(DYNAMIC_FAULTS)/tap); then \
	  tail -3 $(DYNAMIC_FAULTS)/tap/dynamic.log; echo "dynamic faults: the open tap passed"; exit 1; fi
	grep "^DYN-FAIL" $(DYNAMIC_FAULTS)/tap/dynamic.log
	grep -q "^DYN-FAIL supply tap VDD at ($$(awk -F, '$$1 == "VDD" { print $$3 ", " $$4; exit }' $(IR_TAPS))) um has no source in VDD.sp" \
	  $(DYNAMIC_FAULTS)/tap/dynamic.log
	@echo "dynamic faults: drawing the charge of $(DYNAMIC_FAULT_ARRAY) in 1 ps"
	awk -F, -v OFS=, -v array='$(DYNAMIC_FAULT_ARRAY)' \
	  'index($$1, array) == 1 && $$2 == "register" { $$4 = sprintf("%.4f", $$3 + 0.001) } { print }' \
	  $(DYNAMIC_WINDOWS) > $(DYNAMIC_FAULTS)/pulse/windows.csv
	diff $(DYNAMIC_WINDOWS) $(DYNAMIC_FAULTS)/pulse/windows.csv > $(DYNAMIC_FAULTS)/pulse/windows.diff || true
	squeezed=$$(grep -c '^>' $(DYNAMIC_FAULTS)/pulse/windows.diff); \
	  echo "dynamic faults: $$squeezed registers of the array squeezed"; test $$squeezed -gt 0; \
	  if $(call dynamic_solve,$(DYNAMIC_FAULTS)/network,$(DYNAMIC_FAULTS)/pulse,--windows \
	    $(DYNAMIC_FAULTS)/pulse/windows.csv); then \
	    tail -3 $(DYNAMIC_FAULTS)/pulse/dynamic.log; echo "dynamic faults: the 1 ps pulses passed"; exit 1; fi; \
	  grep "^DYN-FAIL" $(DYNAMIC_FAULTS)/pulse/dynamic.log; \
	  grep -q "^DYN-FAIL $$squeezed pulses are narrower than two $(DYNAMIC_STEP_PS) ps time steps and are not resolved, first $(subst [,\[,$(subst .,\.,$(DYNAMIC_FAULT_ARRAY)))" \
	    $(DYNAMIC_FAULTS)/pulse/dynamic.log
	@echo "dynamic faults: the open tap and the 1 ps pulses both failed"

# Bounds on what more decap cells or more metal above Metal5 could give, from the same network
# Every decap cell's capacitance is scaled by the ratio of decap cells that the rows would hold with
# no placement rule (24,891 against 19,745 in the partition, 8,617 against 6,665 at the top), and in a
# second run every resistor on TopMetal1 or TopMetal2, their vias included, is halved. Neither is a
# layout, and the static cross-check does not hold for the second, whose grid is not the drawn one.
DYNAMIC_BOUNDS := $(DYNAMIC)/bounds
DYNAMIC_BOUND_DECAP := 1.27
DYNAMIC_BOUND_METAL := 0.5

.PHONY: dynamic-ir-bounds
dynamic-ir-bounds:
	@$(call ir_require,$(DYNAMIC_TABLES) $(DYNAMIC)/virus/VDD.sp $(DYNAMIC)/virus/VSS.sp,$(comma) which make dynamic-ir writes)
	rm -rf $(DYNAMIC_BOUNDS)
	mkdir -p $(DYNAMIC_BOUNDS)/decap $(DYNAMIC_BOUNDS)/metal
	awk -F, -v OFS=, -v scale=$(DYNAMIC_BOUND_DECAP) '$$1 ~ /^sg13g2_decap_/ { $$2 = sprintf("%.4f", $$2 * scale) } { print }' \
	  $(DYNAMIC_CELL_CAPS) > $(DYNAMIC_BOUNDS)/decap/cell_caps.csv
	for file in merged.def power.tsv VDD.log VDD.vsrc VDD.voltage.csv VSS.log VSS.vsrc VSS.voltage.csv; do \
	  ln -s ../../virus/$$file $(DYNAMIC_BOUNDS)/metal/$$file; done
	for net in VDD VSS; do \
	  awk -v scale=$(DYNAMIC_BOUND_METAL) '/^R/ && ($$2 ~ /^Node_TopMetal/ || $$3 ~ /^Node_TopMetal/) \
	    { sub(/^R=/, "", $$4); $$4 = sprintf("R=%e", $$4 * scale) } { print }' \
	    $(DYNAMIC)/virus/$$net.sp > $(DYNAMIC_BOUNDS)/metal/$$net.sp; \
	done
	@echo "dynamic bounds: solving with $(DYNAMIC_BOUND_DECAP) x the decap cells and with $(DYNAMIC_BOUND_METAL) x the top metals' resistance"
	( $(call dynamic_solve,$(DYNAMIC)/virus,$(DYNAMIC_BOUNDS)/decap,--cell-caps $(DYNAMIC_BOUNDS)/decap/cell_caps.csv) ) & decap=$$!; \
	  ( $(call dynamic_solve,$(DYNAMIC_BOUNDS)/metal,$(DYNAMIC_BOUNDS)/metal,--static-tolerance 1e9) ) & metal=$$!; \
	  wait $$decap || true; wait $$metal || true
	for bound in decap metal; do \
	  grep -h "^DYN-FAIL [0-9]\|^DYN-FAIL no\|^DYN-FAIL the\|^Traceback" $(DYNAMIC_BOUNDS)/$$bound/dynamic.log \
	    && { echo "dynamic bounds: the $$bound run stopped"; exit 1; }; \
	  grep -q "^dynamic drop at" $(DYNAMIC_BOUNDS)/$$bound/dynamic.log || { echo "dynamic bounds: no result of $$bound"; exit 1; }; \
	  sed -n "s/^dynamic drop/dynamic bound $$bound: dynamic drop/p" $(DYNAMIC_BOUNDS)/$$bound/dynamic.log; \
	done | tee $(DYNAMIC_BOUNDS)/summary.txt

# Hand-off views
# Each level's views are written from its routed layout in build/LEVEL into build/views/LEVEL. The
# partition's abstract and timing views are those that the top was built and timed on, so they are
# copied.
VIEWS := $(CHECKS)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_LEVELS := imb_lane imb
VIEW_CORNERS := slow typ fast
view_corner_slow := slow_1p08V_125C
view_corner_typ := typ_1p20V_25C
view_corner_fast := fast_1p32V_m40C
VIEW_CDL := $(wildcard $(KIT)/sg13g2_stdcell/cdl/*.cdl) \
  $(KIT)/sg13g2_sram/cdl/RM_IHPSG13_1P_256x32_c2_bm_bist.cdl
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl

# View files of one level: $(call view_files,LEVEL)
view_libraries = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(view_corner_$(corner)).lib)
view_parasitics = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(view_corner_$(corner))_nominal_rc.spef)
view_constraints = $(foreach mode,$(MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)
view_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(call view_libraries,$(1)) $(VIEWS)/$(1)/$(1).v \
  $(VIEWS)/$(1)/$(1).spice $(call view_parasitics,$(1)) $(call view_constraints,$(1))

# Run a command into a log, and show the log's end if it fails: $(call view_run,LOG,WHAT,COMMAND)
view_run = mkdir -p $(VIEW_LOGS) && start=$$SECONDS && \
  { $(3) > $(1) 2>&1 || { tail -20 $(1); echo "views: $(2) failed, log in $(1)"; exit 1; }; } && \
  echo "views: $(2) in $$((SECONDS - start)) s"

.PHONY: views views-faults

# Layout files of each level by content, so that a view is rewritten when its layout changes
view_build_imb_lane := $(LANE_LAYOUT)
view_build_imb := $(TOP_LAYOUT)
view_gds_imb_lane := $(LANE_LAYOUT)/final.gds
view_gds_imb := $(TOP_GDS)
view_partition := $(LANE_LAYOUT)/imb_lane.lef $(foreach corner,slow typ fast,$(LANE_LAYOUT)/imb_lane_$(corner).lib \
  $(LANE_LAYOUT)/imb_lane_$(corner).insertion)
view_layout_imb_lane := $(LANE_LAYOUT)/final.odb $(LANE_LAYOUT)/final.gds $(view_partition)
view_layout_imb := $(TOP_LAYOUT)/final.odb $(TOP_GDS) $(view_partition)
$(VIEWS)/inputs/imb_lane.sum: $(LANE_LAYOUT)/final.gds
$(VIEWS)/inputs/imb.sum: $(TOP_GDS)
$(VIEWS)/inputs/%.sum: FORCE
	@$(call inputs,$@,$(view_layout_$*)) || { echo "views: the routed layout of $* is incomplete"; exit 1; }

# The hand-off views are release 1.6's, with the lists of spare cells and each supply tap's current,
# unless the command line names other layouts
VIEW_SPARES := $(VIEWS)/imb_lane/imb_lane_spares.csv $(VIEWS)/imb/imb_spares.csv
VIEW_TAPS := $(VIEWS)/imb/imb_tap_currents.csv
ifeq ($(origin CHECKS),file)
views:
	$(MAKE) views $(ECO4_CHECKS)
else
views: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level))) \
  $(if $(filter $(ECO2) $(ECO3) $(ECO4),$(CHECKS)),$(VIEW_SPARES)) $(if $(filter $(ECO4),$(CHECKS)),$(VIEW_TAPS))
	@cd $(VIEWS) && ls -l $(VIEW_LEVELS)
	@sizes=$$(cd $(VIEWS) && du -sh $(VIEW_LEVELS) | awk '{ printf "%s %s, ", $$2, $$1 }'); \
	  echo "views: $(words $^) files in $(VIEWS), $${sizes%, }"
endif

# Each supply tap's current over one cycle, from the dynamic drop analysis of ECO 4's layouts
$(VIEW_TAPS): $(DYNAMIC)/virus/tap_waveforms.csv $(DYNAMIC)/virus/tap_currents.csv
	mkdir -p $(@D)
	cp $(DYNAMIC)/virus/tap_waveforms.csv $@
	cp $(DYNAMIC)/virus/tap_currents.csv $(@D)/imb_tap_peaks.csv

# Lists of the spare cells, written by the spare check of each level
$(VIEWS)/imb_lane/imb_lane_spares.csv: $(VIEWS)/inputs/imb_lane.sum scripts/check_spares.py $(SPARE_USED)
	mkdir -p $(@D)
	@$(call view_run,$(VIEW_LOGS)/imb_lane_spares.log,spare cells of imb_lane,\
	  $(call check_spares,$(LANE_LAYOUT)/final.def,,$(SPARE_GROUPS_imb_lane),--list $@ $(spare_used_option)))

$(VIEWS)/imb/imb_spares.csv: $(VIEWS)/inputs/imb.sum scripts/check_spares.py
	mkdir -p $(@D)
	@$(call view_run,$(VIEW_LOGS)/imb_spares.log,spare cells of imb,\
	  $(call check_spares,$(TOP_LAYOUT)/final.def,$(LANE_LAYOUT)/imb_lane.lef,$(SPARE_GROUPS_imb),--list $@))

# Rules common to both levels: $(call level_views,LEVEL)
define level_views
# GDS as streamed
$(VIEWS)/$(1)/$(1).gds: $(VIEWS)/inputs/$(1).sum
	mkdir -p $$(@D)
	cp $(view_gds_$(1)) $$@

# Netlist with the scan chains, written from the database
$(VIEWS)/$(1)/$(1).v: $(VIEWS)/inputs/$(1).sum tools/write_netlist.tcl
	mkdir -p $$(@D)
	@$$(call view_run,$(VIEW_LOGS)/$(1)_netlist.log,netlist of $(1),$$(call write_netlist,$(view_build_$(1))/final.odb,$$@))

# Parasitics, extracted once with the kit's nominal rules and copied for the slow and fast corners
$(call view_parasitics,$(1)) &: $(VIEWS)/inputs/$(1).sum flow/extract.tcl flow/settings.tcl
	mkdir -p $$(@D)
	@$$(call view_run,$(VIEW_LOGS)/$(1)_parasitics.log,nominal parasitics of $(1),LEVEL=$(1) BUILD=$(view_build_$(1)) \
	  THREADS=$(THREADS) CORNER=typ LANE_VIEWS=$(LANE_LAYOUT)/imb_lane \
	  SPEF=$(VIEWS)/$(1)/$(1)_$(view_corner_typ)_nominal_rc.spef $(PNR_RUN) flow/extract.tcl)
	cp $(VIEWS)/$(1)/$(1)_$(view_corner_typ)_nominal_rc.spef $(VIEWS)/$(1)/$(1)_$(view_corner_slow)_nominal_rc.spef
	cp $(VIEWS)/$(1)/$(1)_$(view_corner_typ)_nominal_rc.spef $(VIEWS)/$(1)/$(1)_$(view_corner_fast)_nominal_rc.spef

# Constraints of each mode as timed after the tree
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS)/inputs/$(1).sum constraints/$(1).sdc $(VIEW_SCRIPTS)
	mkdir -p $$(@D)
	@$$(call view_run,$(VIEW_LOGS)/$(1)_$$*_constraints.log,$$* constraints of $(1),$$(call write_views,$(1),\
	  VIEW=constraints MODE=$$* SDC=constraints/$(1).sdc CONSTRAINTS=$$@))
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# Partition abstract and timing views, as the top reads them
$(VIEWS)/imb_lane/imb_lane.lef: $(VIEWS)/inputs/imb_lane.sum
	mkdir -p $(@D)
	cp $(LANE_LAYOUT)/imb_lane.lef $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS)/imb_lane/imb_lane_$(view_corner_$(corner)).lib: \
  $(VIEWS)/inputs/imb_lane.sum ; mkdir -p $$(@D) && cp $(LANE_LAYOUT)/imb_lane_$(corner).lib $$@))

# Top abstract with its tap pins, and the top's timing view of each corner, each
# written in a session of its own with the partition's view of that corner
TOP_VIEW_INPUTS := $(VIEWS)/inputs/imb.sum constraints/imb.sdc $(VIEW_SCRIPTS)
top_timing = $(call write_views,imb,VIEW=timing CORNER=$(1) SDC=constraints/imb.sdc \
  LIBERTY=$(VIEWS)/imb/imb_$(view_corner_$(1)).lib $(2))

$(VIEWS)/imb/imb.lef $(VIEWS)/imb/imb_$(view_corner_slow).lib &: $(TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	@$(call view_run,$(VIEW_LOGS)/imb_slow_timing.log,abstract and slow timing view of imb,\
	  $(call top_timing,slow,LEF=$(VIEWS)/imb/imb.lef))

$(VIEWS)/imb/imb_$(view_corner_typ).lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	@$(call view_run,$(VIEW_LOGS)/imb_typ_timing.log,typ timing view of imb,$(call top_timing,typ,))

$(VIEWS)/imb/imb_$(view_corner_fast).lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	@$(call view_run,$(VIEW_LOGS)/imb_fast_timing.log,fast timing view of imb,$(call top_timing,fast,))

# LVS netlists, the top's with the partition as a subcircuit
$(VIEWS)/imb_lane/imb_lane.spice: $(VIEWS)/imb_lane/imb_lane.v scripts/spice_netlist.py
	mkdir -p $(VIEW_LOGS)
	$(PYTHON) scripts/spice_netlist.py --netlist $< --top imb_lane $(addprefix --cdl ,$(VIEW_CDL)) --output $@ \
	  | tee $(VIEW_LOGS)/imb_lane_spice.log

$(VIEWS)/imb/imb.spice: $(VIEWS)/imb/imb.v $(VIEWS)/imb_lane/imb_lane.v scripts/spice_netlist.py
	mkdir -p $(VIEW_LOGS)
	$(PYTHON) scripts/spice_netlist.py --netlist $(VIEWS)/imb_lane/imb_lane.v --netlist $< --top imb \
	  $(addprefix --cdl ,$(VIEW_CDL)) --output $@ | tee $(VIEW_LOGS)/imb_spice.log

# Show the LVS netlist writer failing on partition netlists with a made-up cell and with a pin that
# its cell lacks, one change each
VIEW_FAULTS := $(VIEWS)/faults
view_fault = if $(PYTHON) scripts/spice_netlist.py --netlist $(VIEW_FAULTS)/$(1).v --top imb_lane \
    $(addprefix --cdl ,$(VIEW_CDL)) --output $(VIEW_FAULTS)/$(1).spice > $(VIEW_FAULTS)/$(1).log 2>&1; then \
    tail -3 $(VIEW_FAULTS)/$(1).log; echo "views faults: the LVS netlist writer passed $(1).v"; exit 1; fi; \
  tail -2 $(VIEW_FAULTS)/$(1).log; \
  tail -1 $(VIEW_FAULTS)/$(1).log | grep -qx "SPICE NETLIST FAIL" \
    && grep -q "^spice netlist: $(2)" $(VIEW_FAULTS)/$(1).log \
    || { echo "views faults: $(1).v failed without the expected message"; exit 1; }

views-faults: $(VIEWS)/imb_lane/imb_lane.v
	mkdir -p $(VIEW_FAULTS)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nand2_7 /' $< > $(VIEW_FAULTS)/unknown_cell.v
	diff $< $(VIEW_FAULTS)/unknown_cell.v | tee $(VIEW_FAULTS)/unknown_cell.diff || true
	test $$(grep -c '^>' $(VIEW_FAULTS)/unknown_cell.diff) -eq 1
	@$(call view_fault,unknown_cell,no CDL defines cell sg13g2_nand2_7 )
	awk '!done && /^ sg13g2_nand2_1 / { found = 1 } found && !done && sub(/\.B\(/, ".C(") { done = 1 } { print }' \
	  $< > $(VIEW_FAULTS)/unknown_pin.v
	diff $< $(VIEW_FAULTS)/unknown_pin.v | tee $(VIEW_FAULTS)/unknown_pin.diff || true
	test $$(grep -c '^>' $(VIEW_FAULTS)/unknown_pin.diff) -eq 1
	@$(call view_fault,unknown_pin,pin C of .* has no counterpart in the subcircuit sg13g2_nand2_1 )
	echo "views faults: the LVS netlist writer stopped at the made-up cell and at the unknown pin"

# Landing checks, as .ci/run calls them
# The mutants and four-state runs go side by side with the layout, which keeps to its own threads.
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) model-test signoff-bench
	$(MAKE) -j2 ci-function ci-layout
	echo "ci: all checks passed"

ci-function:
	$(MAKE) signoff-mutants
	$(MAKE) sim-4state SIM_RTL="$(ECO1_RTL)" SIM_DESIGN_SUFFIX=_eco2 $(ECO2_CHECKS)
	$(MAKE) sim-4state SIM_RTL="$(ECO3_RTL)" SIM_DESIGN_SUFFIX=_eco3 $(ECO3_CHECKS)

# The dynamic drop check's bad inputs on ECO 4's layouts, with the flow's own power analysis of the
# workload and sign-off's extraction alone in place of a whole sign-off run
CI_DYNAMIC_CHECKS := $(filter-out LANE_SIGNOFF=% TOP_SIGNOFF=%,$(ECO4_CHECKS)) \
  LANE_SIGNOFF=build/signoff/imb_lane_eco4-parasitics TOP_SIGNOFF=build/signoff/imb_eco4-parasitics \
  DYNAMIC_LOAD=workload DYNAMIC_POWER=$(ECO4)/ir_workload/power.tsv

.PHONY: ci-dynamic ci-dynamic-faults
ci-dynamic:
	$(call signoff_run,imb_lane_eco4,--only parasitics,parasitics)
	$(call signoff_run,imb_eco4,--only parasitics,parasitics)
	$(MAKE) ci-dynamic-faults $(CI_DYNAMIC_CHECKS)

ci-dynamic-faults: $(POWER)/workload.power
	rm -rf $(ECO4)/ir_workload
	mkdir -p $(ECO4)/ir_workload
	$(call em_merge_workload,$(ECO4)/ir_workload) > $(ECO4)/ir_workload/merge.log
	$(MAKE) dynamic-ir-faults $(CI_DYNAMIC_CHECKS)

ci-layout:
	$(MAKE) layout check-routed check-routed-faults signoff-early check-floorplan check-floorplan-faults \
	  check-tm2 check-tm2-faults
	$(MAKE) equiv equiv-faults sim-reset sim-reset-faults sim-mbist-netlist sim-mbist-netlist-faults
	$(MAKE) eco1 eco1-equiv eco1-proof eco1-proof-faults
	$(MAKE) eco2 eco2-equiv
	$(MAKE) eco3 eco3-equiv eco3-proof eco3-proof-faults pictures
	$(MAKE) eco4 eco4-faults
	$(MAKE) check-routed-ecos
	$(MAKE) ci-release-checks
	$(MAKE) ci-dynamic

.PHONY: ci-release-checks
ci-release-checks:
	$(MAKE) check-spares check-spares-faults sim-mbist-awake $(ECO3_CHECKS)
	$(MAKE) flat-timing-faults FLAT_PARASITICS=layout $(ECO3_CHECKS)
	$(MAKE) sim-scan sim-scan-faults sim-netlist-faults views views-faults $(ECO3_CHECKS)
	$(MAKE) sim-scan-release

# Netlist checks
# The equivalence checker proves the netlist of the last layout stage against the RTL at each level.
# NETLIST_STAGE=synth takes the synthesized netlist instead.
NETLIST_STAGE := final
NETCHECK := $(CHECKS)/netcheck
EQUIV_LIBERTY_imb_lane := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
EQUIV_LIBERTY_imb := $(STDCELL_SLOW_LIB)
EQUIV_CLOCKS_imb_lane := clk
EQUIV_CLOCKS_imb := clk test_clk
EQUIV_BOXES_imb := imb_lane

.PHONY: equiv equiv-imb_lane equiv-imb equiv-faults sim-reset sim-reset-faults sim-mbist-netlist \
  sim-mbist-netlist-faults

ifneq ($(NETLIST_STAGE),synth)
$(foreach level,$(LEVELS),build/$(level)/$(NETLIST_STAGE).v): build/%/$(NETLIST_STAGE).v: \
  build/%/$(NETLIST_STAGE).odb tools/write_netlist.tcl tools/tools.mk
	$(call write_netlist,$<,$@)
endif

equiv: equiv-imb_lane equiv-imb

$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/$(NETLIST_STAGE).v build/%/synth.v
	mkdir -p $(NETCHECK)/equiv
	start=$$SECONDS; \
	  $(call check_equivalence,$*,$<,$(NETCHECK)/equiv/$*,$(RTL),$(EQUIV_LIBERTY_$*),$(EQUIV_CLOCKS_$*),$(EQUIV_BOXES_$*)) \
	  | tee $(NETCHECK)/equiv/$*.log; \
	  echo "equivalence of the $(NETLIST_STAGE) netlist of $* passed in $$((SECONDS - start)) s"

# Show the equivalence check failing on a partition netlist with one NAND turned into a NOR
# The synthesized netlist carries the turned gate, since after repair the first NAND can sit where
# the checker finds no relation between the registers and gives no answer instead of a difference.
equiv-faults: build/imb_lane/synth.v
	mkdir -p $(NETCHECK)/faults
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $< > $(NETCHECK)/faults/lane_nor.v
	diff $< $(NETCHECK)/faults/lane_nor.v | tee $(NETCHECK)/faults/lane_nor.diff || true
	test $$(grep -c '^>' $(NETCHECK)/faults/lane_nor.diff) -eq 1
	status=0; \
	  $(call check_equivalence,imb_lane,$(NETCHECK)/faults/lane_nor.v,$(NETCHECK)/faults/equiv,$(RTL),$(EQUIV_LIBERTY_imb_lane),clk,) \
	  > $(NETCHECK)/faults/equiv.log 2>&1 || status=$$?; \
	  tail -3 $(NETCHECK)/faults/equiv.log; \
	  test $$status -eq 1 || { echo "the turned gate ended with exit $$status, not as a difference"; exit 1; }
	echo "equivalence: the turned gate was found"

# Four-state reset from unknown state, on the RTL and the synthesized netlists
# $(call reset_run,BENCH,SOURCES,NAME)
reset_run = echo "four-state reset: $(1) on $(3)"; start=$$SECONDS; \
  $(call simulate_bench,$(2) tb/$(1).sv,$(1)) > $(NETCHECK)/reset/$(1)-$(3).log 2>&1 \
    || { tail -20 $(NETCHECK)/reset/$(1)-$(3).log; echo "four-state reset: $(1) on $(3) failed"; exit 1; }; \
  tail -1 $(NETCHECK)/reset/$(1)-$(3).log | grep -qx "RESET PASS" \
    || { tail -20 $(NETCHECK)/reset/$(1)-$(3).log; echo "four-state reset: no RESET PASS"; exit 1; }; \
  echo "four-state reset: $(1) on $(3) passed in $$((SECONDS - start)) s"

sim-reset: build/imb_lane/synth.v build/imb/synth.v
	mkdir -p $(NETCHECK)/reset
	$(call reset_run,lane_reset_tb,$(RTL),rtl)
	$(call reset_run,lane_reset_tb,build/imb_lane/synth.v,synth)
	$(call reset_run,imb_reset_tb,$(RTL),rtl)
	$(call reset_run,imb_reset_tb,build/imb/synth.v build/imb_lane/synth.v,synth)

# Show the reset check failing on a partition netlist whose mbist_fail[0] register has its reset
# pin tied inactive
sim-reset-faults: build/imb_lane/synth.v
	mkdir -p $(NETCHECK)/faults
	sed '/u_mbist\.mbist_fail\[0\]\$$_DFFE_PN0P_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $< \
	  > $(NETCHECK)/faults/lane_no_reset.v
	diff $< $(NETCHECK)/faults/lane_no_reset.v | tee $(NETCHECK)/faults/lane_no_reset.diff || true
	test $$(grep -c '^>' $(NETCHECK)/faults/lane_no_reset.diff) -eq 1
	if $(call simulate_bench,$(NETCHECK)/faults/lane_no_reset.v tb/lane_reset_tb.sv,lane_reset_tb) \
	  > $(NETCHECK)/faults/reset.log 2>&1; then \
	  tail -5 $(NETCHECK)/faults/reset.log; echo "the register without reset passed"; exit 1; fi
	grep -m 3 "unknown at edge" $(NETCHECK)/faults/reset.log
	grep -q "mbist_fail unknown at edge 0" $(NETCHECK)/faults/reset.log
	grep -x "RESET FAIL [0-9]* errors" $(NETCHECK)/faults/reset.log

# The bench's mbist run on the synthesized netlists of both levels, or with MBIST_STAGE=final on
# the routed ones
MBIST_STAGE ?= synth
MBIST_NETLISTS := $(if $(filter final,$(MBIST_STAGE)),$(TOP_LAYOUT),build/imb)/$(MBIST_STAGE).v $(if $(filter final,$(MBIST_STAGE)),$(LANE_LAYOUT),build/imb_lane)/$(MBIST_STAGE).v
MBIST_SOURCES := rtl/imb_pkg.sv $(MBIST_NETLISTS)

sim-mbist-netlist: $(MBIST_NETLISTS)
	mkdir -p $(NETCHECK)/mbist
	start=$$SECONDS; \
	  $(call simulate_4state,$(MBIST_SOURCES),mbist,$(NETCHECK)/mbist) > $(NETCHECK)/mbist/mbist.log 2>&1 \
	  || { tail -20 $(NETCHECK)/mbist/mbist.log; echo "mbist on the netlists failed"; exit 1; }; \
	  grep "^mbist:" $(NETCHECK)/mbist/mbist.log; \
	  tail -1 $(NETCHECK)/mbist/mbist.log | grep -qx "BENCH PASS" \
	    || { tail -20 $(NETCHECK)/mbist/mbist.log; echo "mbist on the netlists: no BENCH PASS"; exit 1; }; \
	  echo "mbist on the $(MBIST_STAGE) netlists passed in $$((SECONDS - start)) s"

# Show the mbist run failing with one SRAM bit stuck, and reporting that SRAM alone
sim-mbist-netlist-faults: $(MBIST_NETLISTS)
	mkdir -p $(NETCHECK)/faults
	if $(call simulate_4state,$(MBIST_SOURCES) $(BENCH_DIR)/mbist_stuck_bit.sv,mbist,$(NETCHECK)/faults) \
	  > $(NETCHECK)/faults/mbist.log 2>&1; then \
	  tail -5 $(NETCHECK)/faults/mbist.log; echo "the stuck bit passed"; exit 1; fi
	grep "^ERROR MBIST" $(NETCHECK)/faults/mbist.log
	grep -q "MBIST_FAIL of the 16 SRAMs: expected 00000000 (mask 0000ffff), got 00000200" \
	  $(NETCHECK)/faults/mbist.log
