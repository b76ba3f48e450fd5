# Tools

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
PYTHON ?= python3

# Synthesize one level: $(call synthesize,LEVEL,NETLIST,REPORT_FOLDER,SOURCES)
synthesize = $(SYNTH) tools/synth_$(1).tcl $(2) $(3) $(4)
