# Tools of the flow and their options
THREADS ?= 8

# Synthesis, a Tcl script: LEVEL NETLIST REPORTS, with RTL_FILES in the environment
SYNTH := gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# Floorplan to routing, on OpenROAD's commands
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -no_init -exit

# Simulation and equivalence
SIM := poppy
SIM_RUN = $(SIM) sim
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
