# Blesbok-ITR tool commands

# Synthesis, layout, simulation and equivalence
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CMD ?= gatesyn $(SYNTH_SCRIPT)
SYNTH_R14_SCRIPT = tools/synth_r14.tcl
PNR_CMD ?= laypnr -exit
SIM_CMD ?= poppy sim
# Start the simulated design from a random two-state value in every flop, drawn from SEED
SIM_RANDOM_START ?= --two-state=random:SEED --two-state-module blesbok_itr
EQUIV_CMD ?= eqcheck --config
EQUIV_JOB ?= bash tools/eqcheck/run.sh
EQUIV_RTL_JOB ?= bash tools/eqcheck/rtl_rtl.sh

# Layout hooks run at the end of a stage of the same name
FLOW_HOOKS ?= $(CURDIR)/tools/hooks
export FLOW_HOOKS
SYNTH_ECO_CMD ?= gatesyn tools/synth_eco.tcl
