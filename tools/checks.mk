# Tool commands of the own checks and the hand-off views
# Kept apart from tools.mk, whose content synthesis takes as an input.

# Messages that the router's timer gives on flat reads: the design is linked from Liberty alone,
# without LEF; a top net that joins two pins of one partition copy gets both pins' entries summed;
# and a coupling capacitor between two nodes of one net counts at both, which only adds load.
FLAT_KNOWN_WARNINGS = LPN-0068 STA-3280 STA-3493

# Four-state run of the scan bench on netlists: $(call simulate_scan,NETLISTS,HEADER_FOLDER[,PLUSARGS])
simulate_scan = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) $(BENCH_DIR)/imb_bench_pkg.sv \
  -f $(BENCH_DIR)/kit.f +incdir+$(2) $(BENCH_DIR)/scan_shift_tb.sv --top scan_shift_tb --seed 1 $(3)

# Four-state run of a bench with the checks bound into the design and into the kit's register
# and latch cells: $(call simulate_cells,SOURCES,TOP,PLUSARGS)
simulate_cells = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f $(BENCH_DIR)/inside.f \
  -f $(BENCH_DIR)/netlist.f -f $(BENCH_DIR)/kit.f --top $(2) --seed 1 $(3)

# Run of the bench on netlists under the power wrapper, which dumps the nets of both levels in the
# run's window and writes the window: $(call simulate_power,SOURCES,RUN,DUMP,WINDOW,PLUSARGS)
simulate_power = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f $(BENCH_DIR)/bench.f \
  -f $(BENCH_DIR)/kit.f $(BENCH_DIR)/power_dump.sv --top power_dump +test=$(2) +period_ns=6.25 +power_dump=$(3) +power_window=$(4) $(5)

# One session of the router that writes views of a routed level: $(call write_views,LEVEL,VARIABLES)
write_views = LEVEL=$(1) BUILD=$(view_build_$(1)) THREADS=$(THREADS) LANE_VIEWS=$(LANE_LAYOUT)/imb_lane $(2) \
  $(PNR_RUN) flow/views.tcl

# Equivalence of a netlist and the RTL from reset, with scan_en low and test_mode as given:
# $(call check_reset_equivalence,LEVEL,NETLIST,FOLDER,SOURCES,LIBERTY,CLOCK,REPORT_FOLDER,TEST_MODE)
# REPORT_FOLDER is the one that synthesis of the netlist wrote, whose stages serve as hints.
# The checker refuses a reference of the RTL as its second design, so a change of the RTL is proved
# through the netlist that synthesis makes of the new RTL, once against each RTL. Both proofs hold
# from reset in both directions, so that together they equate the two RTLs.
check_reset_equivalence = (folder=$$(realpath -m $(3)) && rm -rf $$folder && mkdir -p $$folder/in && \
  { $(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) --threads 4 --findings $$folder/in/findings.txt \
    -o $$folder/in/ref.v $(4) > $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; false; }; } && \
  cp -r $(7)/stages $$folder/in/stages && cp $(2) $$folder/in/netlist.v && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_quote,$(realpath $(5)))|" -e "s|@CLOCK@|$(6)|" \
    -e "s|@TEST_MODE@|$(8)|" tools/equiv_reset.yaml > $$folder/job.yaml && \
  cd $$folder && $(EQUIV) --config job.yaml)

# Points at which a failed run of check_reset_equivalence found the designs apart, one a line:
# $(call equivalence_differences,FOLDER)
equivalence_differences = sed -n 's/.*diagnosis: points that differ[^:]*: //p' $(1)/eqcheck.log | tr ',' '\n' \
  | sed 's/^ *//'

# Commands that the build calls, found on the path before anything runs
INSTALLED_COMMANDS := signoff openroad verilator ngspice $(SYNTH) $(PNR) $(SIM) $(EQUIV)

.PHONY: tools-installed
tools-installed:
	@for command in $(INSTALLED_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(INSTALLED_COMMANDS) found"
