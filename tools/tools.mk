# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_LANE_SCRIPT := tools/synth_lane.tcl

# Place and route, which takes OpenROAD's command line and Tcl
OPENROAD_EXE := $(shell command -v laypnr)
PNR := $(OPENROAD_EXE)

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# $(call synth_lane,OUT_DIR,SDC,RTL_FILES): synthesize the lane into OUT_DIR/synth.v
synth_lane = $(SYNTH) $(SYNTH_LANE_SCRIPT) $(1) $(2) $(3)

# $(call layout_step,SCRIPT): run one layout step in a fresh session and leave
layout_step = $(PNR) -exit $(1)
