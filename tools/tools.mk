# EXECUTABLES
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
STA_EXE ?= sta
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Each stage script runs in a fresh session and exits at its end.
PNR_CMD = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# HOOKS
PNR_HOOKS = tools/hooks/pnr.tcl

# SIMULATION
# Four-state runs without the kit models' timing checks
SIM_FOUR_STATE = $(SIM_EXE) sim -nospecify --threads 2
