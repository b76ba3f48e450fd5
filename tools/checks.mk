# Tool commands of the own checks and the hand-off views
# Kept apart from tools.mk, whose content synthesis takes as an input.

# Messages that the router's timer gives on flat reads: the design is linked from Liberty alone,
# without LEF; a top net that joins two pins of one partition copy gets both pins' entries summed;
# and a coupling capacitor between two nodes of one net counts at both, which only adds load.
FLAT_KNOWN_WARNINGS = LPN-0068 STA-3280 STA-3493

# Four-state run of the scan bench on netlists: $(call simulate_scan,NETLISTS,HEADER_FOLDER)
simulate_scan = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) tb/imb_bench_pkg.sv -f tb/kit.f \
  +incdir+$(2) tb/scan_shift_tb.sv --top scan_shift_tb --seed 1

# Four-state run of a bench with the checks bound into the design and into the kit's register
# and latch cells: $(call simulate_cells,SOURCES,TOP,PLUSARGS)
simulate_cells = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f tb/inside.f -f tb/netlist.f \
  -f tb/kit.f --top $(2) --seed 1 $(3)

# Run of the bench on netlists under the power wrapper, which dumps the nets of both levels in the
# run's window and writes the window: $(call simulate_power,SOURCES,RUN,DUMP,WINDOW,PLUSARGS)
simulate_power = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f tb/bench.f -f tb/kit.f \
  tb/power_dump.sv --top power_dump +test=$(2) +period_ns=6.25 +power_dump=$(3) +power_window=$(4) $(5)

# One session of the router that writes views of a routed level: $(call write_views,LEVEL,VARIABLES)
write_views = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) LANE_VIEWS=build/imb_lane/imb_lane $(2) \
  $(PNR_RUN) flow/views.tcl

# Commands that the build calls, found on the path before anything runs
INSTALLED_COMMANDS := signoff openroad verilator $(SYNTH) $(PNR) $(SIM) $(EQUIV)

.PHONY: tools-installed
tools-installed:
	@for command in $(INSTALLED_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(INSTALLED_COMMANDS) found"
