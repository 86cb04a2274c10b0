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

# NETLIST SIMULATION
# Four-state run of a netlist against the kit's cell models: $(1) sources,
# $(2) top, $(3) plusargs. The netlist has no timescale of its own.
sim_netlist = $(SIM_FOUR_STATE) --timescale 1ns/1ps $(1) --top $(2) $(3)

# EQUIVALENCE
# The reference is the RTL with the scan outputs taken off, because only the
# layout has chains. $(1) is the reference to write.
equiv_reference = $(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# Job file $(1) from the template, with the synthesis stages $(2) as hints and
# a wall-clock budget of $(3) s. The checker refuses paths through a symbolic
# link and inputs in its own folder, so it runs in the real folder with the
# reference and the netlist in in/ below it.
equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))
equiv_job = sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(call equiv_list,$(SLOW_LIBS) $(MACRO_SLOW_LIBS))|" \
  -e "s|@HINTS@|$(2)|" -e "s|@WALL@|$(3)|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml > $(1)
# Only exit 0 is a proof: 1 is a difference, 2 no answer, and above that the
# job or the tool failed.
EQUIV_CMD = $(EQUIV_EXE) --config

# EXTRACTION
# The place-and-route tool's extraction gives wires too little resistance
# against sign-off's (README.rst), so the open tool that sign-off runs
# extracts the routed stages, on one thread so that runs repeat.
EXTRACT_EXE ?= openroad
EXTRACT_CMD = $(EXTRACT_EXE) -no_init -no_splash -exit -threads 1
