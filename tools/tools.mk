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
PNR_HOOK_FILES := tools/hooks/congestion.tcl
PNR_HOOKS := CONGESTION_HOOK=tools/hooks/congestion.tcl

# Four-state run of the bench with the checks bound inside: $(call simulate_4state,SOURCES,RUN,FOLDER)
simulate_4state = $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify $(1) -f tb/bench.f -f tb/inside.f \
  -f tb/kit.f --top imb_tb +test=$(2) +period_ns=6.25
