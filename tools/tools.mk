# Tools

SYNTH := gatesyn
PNR := laypnr
PNR_RUN := $(PNR) -exit -no_splash
SIM := poppy
EQUIV := eqcheck
PYTHON ?= python3

# Synthesize one level: $(call synthesize,LEVEL,NETLIST,REPORT_FOLDER,SOURCES)
synthesize = $(SYNTH) tools/synth_$(1).tcl $(2) $(3) $(4)

# Hooks the layout stages source for the router's own commands
PNR_HOOK_FILES := tools/hooks/congestion.tcl tools/hooks/clock_tree.tcl tools/hooks/routed_repair.tcl
ESTIMATE_HOOK_FILE := tools/hooks/estimate.tcl
PNR_HOOKS := CONGESTION_HOOK=tools/hooks/congestion.tcl CLOCK_TREE_HOOK=tools/hooks/clock_tree.tcl \
  ESTIMATE_HOOK=$(ESTIMATE_HOOK_FILE) \
  ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl

# Folder of the benches and their file lists, which an ECO replaces with its patched copy
BENCH_DIR ?= tb

# Four-state run of the bench with the checks bound inside: $(call simulate_4state,SOURCES,RUN,FOLDER)
simulate_4state = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f $(BENCH_DIR)/bench.f \
  -f $(BENCH_DIR)/inside.f -f $(BENCH_DIR)/kit.f --top imb_tb +test=$(2) +period_ns=6.25

# The same for the partition's bench: $(call simulate_4state_lane,SOURCES,RUN,FOLDER)
simulate_4state_lane = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f $(BENCH_DIR)/lane_bench.f \
  -f $(BENCH_DIR)/inside.f -f $(BENCH_DIR)/kit.f --top lane_tb +test=$(2) +period_ns=6.25

# Netlist of a layout database: $(call write_netlist,DATABASE,NETLIST)
write_netlist = DATABASE=$(1) NETLIST=$(2) $(PNR_RUN) tools/write_netlist.tcl

# Equivalence of a netlist and the RTL with scan held off:
# $(call check_equivalence,LEVEL,NETLIST,FOLDER,SOURCES,LIBERTY,CLOCKS,BLACK_BOXES[,SYNTHESIS_FOLDER])
# The synthesis folder, build/LEVEL by default, gives the inner stages that guide the checker.
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# resolved folder with its inputs one folder below. The scan outputs leave both designs, since the
# chains change them at layout. Several clocks need the control rule off.
equiv_comma := ,
equiv_space := $(eval) $(eval)
equiv_quote = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))
check_equivalence = (folder=$$(realpath -m $(3)) && rm -rf $$folder && mkdir -p $$folder/in && \
  { $(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(7)) $(addprefix --lib ,$(5)) --remove-port scan_out \
    --threads 4 --findings $$folder/in/findings.txt -o $$folder/in/ref.v $(4) > $$folder/ref.log 2>&1 \
    || { tail -20 $$folder/ref.log; false; }; } && \
  cp -r $(if $(8),$(8),build/$(1))/synth/stages $$folder/in/stages && \
  $(PYTHON) scripts/drop_port.py --port scan_out $(2) $$folder/in/netlist.v && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_quote,$(realpath $(5)))|" \
    -e "s|@CLOCKS@|$(call equiv_quote,$(6))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
    tools/equiv.yaml > $$folder/job.yaml && \
  cd $$folder && $(EQUIV) --config job.yaml)

# Four-state run of a small bench from unknown state: $(call simulate_bench,SOURCES,TOP)
# The SRAM model reads the bench package, whose reset flag these benches never set.
simulate_bench = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) $(BENCH_DIR)/imb_bench_pkg.sv \
  -f $(BENCH_DIR)/kit.f \
  --top $(2) --seed 1
