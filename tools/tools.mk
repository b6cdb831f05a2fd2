# Tool commands of the flow

THREADS ?= 6

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_RUN  = $(SYNTH_TOOL) tools/synth.tcl

# Placement and routing
PNR_TOOL = laypnr
PNR_RUN  = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence
EQUIV_TOOL = eqcheck
EQUIV_RUN  = tools/equiv.sh

# Simulation
SIM_TOOL = poppy
FOURSTATE_RUN = tools/fourstate.sh
SCAN_RUN      = tools/scan_sim.sh
BENCH_HAND_RUN = tools/bench_hand.sh

# Messages that fail a flow log: an SDC name that matches nothing
LOG_CHECK = tools/check_log.sh
