# WORKLOAD POWER
# Power at the typical corner on a stage's database, with the switching
# activity of the bench's workload run on the run's synthesized netlist.
# These targets read what the flow has built and never rebuild it.
.PHONY: power-activity power-place power-cts power-route

TYPICAL_LIBS = $(KIT_FLOW_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYPICAL_LIBS = $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_typ_1p20V_25C.lib,sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib))

# The released runs' folders stay as they are, so only the lp revision keeps
# its power in its own build folder.
POWER_DIR ?= $(if $(filter lp,$(RUN)),$(BUILD_DIR),build/power/$(RUN))
POWER_THREADS ?= 2
POWER_MIN_ANNOTATED ?= 90

# ACTIVITY
# The workload at the functional period of core_clk, from the end of the
# resets on. Each netlist is run once for each content of its sources.
POWER_NETLIST ?= $(BUILD_DIR)/synth/$(TOP).v
POWER_DESIGN := $(or $(DESIGN_JSON),design.json)
# Bench top, workload case and bench sources, read once: the Makefile
# exports every variable, so a shell call in a recursive one would run again
# for each command.
POWER_BENCH := $(if $(wildcard $(POWER_DESIGN)),$(shell python3 -c "import json; bench = json.load(open('$(POWER_DESIGN)'))['bench']; print(bench['top'], bench['data'][0] + '/workload.hex', *bench['files'])"))
POWER_BENCH_TOP = $(word 1,$(POWER_BENCH))
POWER_CASE = $(word 2,$(POWER_BENCH))
POWER_BENCH_FILES = $(wordlist 3,$(words $(POWER_BENCH)),$(POWER_BENCH))
POWER_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD_NS)
POWER_PERIOD_NS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/pxa_func.sdc)
POWER_DUT = dut
POWER_SCOPE = $(POWER_BENCH_TOP)/$(POWER_DUT)
POWER_FROM_NS = 1000
POWER_SAIF = $(POWER_DIR)/power/activity.saif
# The reports read this file, which may be named on the command line.
POWER_ACTIVITY ?= $(POWER_SAIF)
POWER_SIM_LOG = $(POWER_DIR)/power/activity.log
POWER_SOURCES = $(POWER_NETLIST) $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(POWER_BENCH_FILES) $(POWER_CASE)

power-activity: $(POWER_SAIF)

# The netlist is hashed by content and not named as a prerequisite, so that
# make never starts synthesis or a change for it.
$(POWER_DIR)/power/activity.sig: FORCE
	@test -n "$(POWER_BENCH_FILES)" || { echo "FAIL power activity: no bench in $(POWER_DESIGN)"; exit 1; }
	@for file in $(POWER_SOURCES); do \
	  test -f $$file || { echo "FAIL power activity: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_SOURCES); printf '%s\n' $(foreach name,SIM_EXE POWER_PLUSARGS POWER_SCOPE POWER_FROM_NS POWER_CELL_MODELS,'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The simulator writes no activity inside library modules or modules marked
# as cells, so the run reads a copy of the kit's cell models without the
# marks, and the activity then holds every cell's pins. A run that the bench
# does not pass gives no activity.
POWER_CELL_MODELS = $(POWER_DIR)/power/cells.v

$(POWER_SAIF): $(POWER_DIR)/power/activity.sig
	@rm -f $@ $(POWER_SIM_LOG)
	sed -e '/^ *`celldefine/d' -e '/^ *`endcelldefine/d' $(firstword $(KIT_CELL_MODELS)) > $(POWER_CELL_MODELS)
	@start=$$(date +%s); \
	$(call sim_activity,$(POWER_NETLIST) $(KIT_SRAM_MODELS) $(POWER_CELL_MODELS) $(addprefix -v ,$(wordlist 2,9,$(KIT_CELL_MODELS))) $(POWER_BENCH_FILES),$(POWER_BENCH_TOP),$(POWER_PLUSARGS),$(subst /,.,$(POWER_SCOPE)),$(POWER_FROM_NS)000,$@) \
	  > $(POWER_SIM_LOG) 2>&1; status=$$?; \
	echo "workload on $(POWER_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { grep -iv warning $(POWER_SIM_LOG) | tail -20; rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_SIM_LOG) || { echo "FAIL power activity: the workload did not pass ($(POWER_SIM_LOG))"; rm -f $@; exit 1; }
	@test -s $@ || { echo "FAIL power activity: no activity written to $@"; exit 1; }

# REPORTS
# Placement and clock tree stages on estimated parasitics, the routed stage
# on its extraction
POWER_ROUTED_STAGE = $(if $(wildcard $(BUILD_DIR)/6_eco.odb),6_eco,5_route)
POWER_ROUTED_SPEF = $(if $(filter 6_eco,$(POWER_ROUTED_STAGE)),$(BUILD_DIR)/final/$(TOP).spef,$(BUILD_DIR)/5_route.spef)

power-place power-cts power-route: THREADS = $(POWER_THREADS)

# target, stage, parasitics
define power_report
$(1): $(POWER_ACTIVITY) FORCE
	@test -f $(BUILD_DIR)/$(2).odb || { echo "FAIL power: no database $(BUILD_DIR)/$(2).odb"; exit 1; }
	@mkdir -p $(POWER_DIR)/logs $(POWER_DIR)/reports
	@start=$$$$(date +%s); \
	STAGE=power POWER_STAGE=$(2) POWER_SPEF=$(3) POWER_REPORT=$(POWER_DIR)/reports/$(2).power \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  $$(PNR_CMD) -log $(POWER_DIR)/logs/$(2)_power.log flow/pxa/power.tcl > /dev/null 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(POWER_DIR)/logs/$(2)_power.log | tail -5; exit 1; }; \
	echo "power report of $(BUILD_DIR)/$(2).odb after $$$$(( $$$$(date +%s) - start )) s"
	@cat $(POWER_DIR)/reports/$(2).power
endef

$(eval $(call power_report,power-place,3_place,))
$(eval $(call power_report,power-cts,4_cts,))
$(eval $(call power_report,power-route,$(POWER_ROUTED_STAGE),$(POWER_ROUTED_SPEF)))
