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

# NETLIST ACTIVITY
# The same run, which also writes the switching activity of scope $(4)
# (instance path with dots) from time $(5) on, in ps, as SAIF to $(6)
sim_activity = $(call sim_netlist,$(1),$(2),$(3)) --activity $(6) --activity-scope $(4) --activity-from $(5)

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

# UNIT EQUIVALENCE
# One module of an RTL copy against the same module synthesized alone, for
# revisions that change the RTL. $(1) the reference to write, $(2) the
# module, $(3) the sources of the reference.
equiv_unit_reference = $(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) \
  --findings $(1).findings -o $(1) $(3)

# Job file $(1) for module $(2) on its one clock $(3), with the inputs held at
# the constants $(4) (name: value, comma separated), the synthesis stages $(5)
# as hints and a wall-clock budget of $(6) s. It runs as the job above does.
# Where $(7) names a reset (name: value), both designs are compared only
# after that reset has been held for $(8) cycles.
equiv_unit_job = sed -e "s|@TOP@|$(2)|g" -e "s|@LIBERTY@|$(call equiv_list,$(SLOW_LIBS) $(MACRO_SLOW_LIBS))|" \
  -e "s|@CLOCK@|$(3)|" -e "s|@CONSTANTS@|$(4)|" -e "s|@HINTS@|$(5)|" -e "s|@WALL@|$(6)|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equivalence_unit.yaml > $(1)$(if $(strip $(7)), && printf 'reset: {%s}\nreset_cycles: %s\n' '$(7)' '$(8)' >> $(1))

# EXTRACTION
# The place-and-route tool's extraction gives wires too little resistance
# against sign-off's (README.rst), so the open tool that sign-off runs
# extracts the routed stages, on one thread so that runs repeat.
EXTRACT_EXE ?= openroad
EXTRACT_CMD = $(EXTRACT_EXE) -no_init -no_splash -exit -threads 1
