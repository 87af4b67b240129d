# PROGRAMS
SYNTH_EXE   ?= /usr/local/bin/gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
SIM_EXE     ?= /usr/local/bin/poppy
EQUIV_EXE   ?= /usr/local/bin/eqcheck
VIEWER_EXE  ?= /usr/local/bin/openroad
SIGNOFF_EXE ?= /usr/local/bin/signoff

THREADS ?= 8

# SYNTHESIS
# The script reads its inputs from the SYNTH_* variables that the Makefile exports.
SYNTH_CMD = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl

# The scheduler's release loop is deep logic that misses its clock, where the longest search
# gains most (run 016).
SYNTH_EFFORT ?= high
itree_sched_SYNTH_EFFORT ?= max

# LAYOUT
# The stock flow runs on the place-and-route program, and pictures come from the viewer, because
# the place-and-route program draws none and the viewer cannot read its databases.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(THREADS)
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init

# EQUIVALENCE
EQUIV_CMD = $(ROOT)/tools/equiv.sh

# SIMULATION
# SIM_RUN compiles and runs sources (first argument) with a top module (second argument).
SIM_CMD = $(SIM_EXE) sim
SIM_RUN = $(SIM_CMD) $(1) --top $(2) --timescale 1ns/1ps
