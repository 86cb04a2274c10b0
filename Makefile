THREADS ?= 8
RUN ?= base
BUILD_DIR ?= build/flow/$(RUN)
SYNTH_DIR = $(BUILD_DIR)/synth

include tools/tools.mk
include flow/pxa/settings.mk
include eco/final.mk
include eco/eco1.mk
include eco/lp.mk
include eco/pxa8.mk

export
unexport RUN

FLOW_TCL = flow/lib/common.tcl flow/lib/scan.tcl flow/lib/memories.tcl flow/lib/power.tcl flow/lib/spares.tcl flow/pxa/setup.tcl
STAGES = floorplan pdn place cts route eco

.PHONY: all synth $(STAGES) report gds check-floorplan clean-flow shell-script FORCE
.DELETE_ON_ERROR:

all: place

# STAGE SIGNATURES
# A stage reruns when the content of its inputs or of its settings changes,
# not when a file is only touched or rebuilt alike.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/synth.sig: $(RTL_FILES) $(SYNTH_SDC) constraints/pxa_common.sdc $(SYNTH_SCRIPT) FORCE
	$(call signature,TOP TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS MACRO_SLOW_LIBS DONT_USE SYNTH_DONT_USE SYNTH_EFFORT)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.sig
	@test -n "$(RTL_FILES)" || { echo "no RTL files found"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	$(SYNTH_CMD) > $(BUILD_DIR)/logs/0_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/0_synth.log; exit 1; }
	@grep -E 'FLOW-040' $(BUILD_DIR)/logs/0_synth.log || true

# PLACE AND ROUTE
# stage, its script, the stage before it, and the settings that it reads
define stage
$(1): $(BUILD_DIR)/$(2).odb

$(BUILD_DIR)/$(1).sig: $(3) flow/pxa/$(1).tcl $(FLOW_TCL) $(PNR_HOOKS) constraints/pxa_func.sdc constraints/pxa_shift.sdc constraints/pxa_common.sdc $(5) FORCE
	$$(call signature,$(4))

$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(1).sig
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	STAGE=$(1) $(PNR_CMD) -log $(BUILD_DIR)/logs/$(2).log flow/pxa/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }
	@tail -4 $(BUILD_DIR)/reports/$(2).summary 2>/dev/null || true
endef

KIT_SETTINGS = TECH_LEF CELL_LEF SLOW_LIBS FAST_LIBS MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS LAYER_RC DONT_USE
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) UTILIZATION DIE_MARGIN CONVERTER_BAND CHANNEL EAST_BAND NORTH_BAND SOUTH_BAND MIN_STREET \
  MACRO_HALO PLACE_GROWTH SIGNAL_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_CHAINS SCAN_SWAP \
  STACKING STREET_DENSITY SPARE_STREETS REGISTER_COLUMN OUTLINE_DEF $(PXA8_FLOORPLAN_SETTINGS)
PDN_SETTINGS = $(KIT_SETTINGS) RAIL_WIDTH TOP_STRAP_WIDTH TOP_STRAP_PITCH \
  MACRO_STRAP_WIDTH MACRO_STRAP_PITCH EAST_BAND
PLACE_SETTINGS = $(KIT_SETTINGS) PLACE_DENSITY FENCE_REACH MAX_WIRE_LENGTH RESET_REGISTERS HOLD_MARGIN SETUP_MARGIN SCAN_CHAINS SCAN_APB_CHAIN SYNC_FIRST_STAGE SCAN_ENABLE_RAISE \
  SPARE_CELLS SPARE_DISTANCE SPARE_CLUSTER_WIDTH SPARE_TIE_FANOUT $(LP_PLACE_SETTINGS)
CTS_SETTINGS = $(KIT_SETTINGS) FENCE_REACH MAX_WIRE_LENGTH CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_BUFFERS CLOCK_TRUNK_LAYERS HOLD_MARGIN SETUP_MARGIN \
  CLOCK_SKEW_TARGET CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_SPLIT_LENGTH $(LP_CTS_SETTINGS)
ROUTE_SETTINGS = $(KIT_SETTINGS) RAIL_WIDTH TOP_STRAP_WIDTH TOP_STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH EAST_BAND FENCE_REACH MAX_WIRE_LENGTH CLOCK_TRUNK_LAYERS ROUTE_ADJUSTMENTS SIGNAL_LAYERS HOLD_MARGIN RCX_RULES \
  ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN MACRO_METAL1_MARGIN $(LP_ROUTE_SETTINGS)
ECO_SETTINGS = $(KIT_SETTINGS) FENCE_REACH HOLD_MARGIN FILL_CELLS ECO_KEEP_SRAM_OUTPUTS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN ECO_CLOCK_SKEW_TARGET ECO_ROUNDS RC_SCALE_slow RC_SCALE_fast CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP MACRO_MAX_SLEW MACRO_INPUT_BUFFER $(REVISION_ECO_SETTINGS)

$(eval $(call stage,floorplan,1_floorplan,$(SYNTH_DIR)/$(TOP).v,$(FLOORPLAN_SETTINGS),$(MACRO_TABLE) $(OUTLINE_DEF) $(STREET_AREAS)))
$(eval $(call stage,pdn,2_pdn,$(BUILD_DIR)/1_floorplan.odb,$(PDN_SETTINGS)))
$(eval $(call stage,place,3_place,$(BUILD_DIR)/2_pdn.odb,$(PLACE_SETTINGS)))
$(eval $(call stage,cts,4_cts,$(BUILD_DIR)/3_place.odb,$(CTS_SETTINGS)))
$(eval $(call stage,route,5_route,$(BUILD_DIR)/4_cts.odb,$(ROUTE_SETTINGS)))
$(eval $(call stage,eco,6_eco,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.slow.spef $(BUILD_DIR)/5_route.fast.spef,$(ECO_SETTINGS),flow/pxa/extract.tcl))

# EXTRACTION
# The extraction's date is left out, so that a stage that reads it reruns
# only when the parasitics change.
SPEF_UNDATED = sed 's/^\*DATE .*/*DATE "-"/'
# Each routed stage's DEF, extracted as sign-off extracts it, and the RC
# corners as the capacitance unit scaled
$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route.odb flow/pxa/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/5_route.def EXTRACT_SPEF=$@.new $(EXTRACT_CMD) -log $(BUILD_DIR)/logs/5_route_extract.log \
	  flow/pxa/extract.tcl > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_route_extract.log; exit 1; }
	$(SPEF_UNDATED) $@.new > $@ && rm $@.new

$(BUILD_DIR)/final/$(TOP).spef: $(BUILD_DIR)/6_eco.odb flow/pxa/extract.tcl
	EXTRACT_DEF=$(BUILD_DIR)/final/$(TOP).def EXTRACT_SPEF=$@.new $(EXTRACT_CMD) -log $(BUILD_DIR)/logs/6_eco_extract.log \
	  flow/pxa/extract.tcl > /dev/null 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_eco_extract.log; exit 1; }
	$(SPEF_UNDATED) $@.new > $@ && rm $@.new

$(BUILD_DIR)/%.slow.spef $(BUILD_DIR)/%.fast.spef: $(BUILD_DIR)/%.spef
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1 || { echo "FAIL extraction: $< has no single '*C_UNIT 1 PF' line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_slow) PF/' $< > $(BUILD_DIR)/$*.slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_fast) PF/' $< > $(BUILD_DIR)/$*.fast.spef

# REPORT
# The routed layout timed on its extraction, as sign-off times it
report: $(BUILD_DIR)/reports/6_eco.summary

$(BUILD_DIR)/reports/6_eco.summary: $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/final/$(TOP).slow.spef $(BUILD_DIR)/final/$(TOP).fast.spef \
  flow/pxa/report.tcl $(FLOW_TCL) $(PNR_HOOKS) constraints/pxa_func.sdc constraints/pxa_shift.sdc constraints/pxa_common.sdc
	STAGE=report $(PNR_CMD) -log $(BUILD_DIR)/logs/6_eco_report.log flow/pxa/report.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/6_eco_report.log; exit 1; }
	@tail -3 $@

# GDS
# The routed DEF of the last stage, merged with the kit's cell and SRAM layouts
gds: $(BUILD_DIR)/final/$(TOP).gds

$(BUILD_DIR)/final/$(TOP).gds: $(BUILD_DIR)/6_eco.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_DIR)/final/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --out $@

# CHECKS
check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --settings flow/pxa/settings.mk --target $(UTILIZATION) \
	  --macros $(MACRO_TABLE) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --pending tb/pending

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# A script of one's own in the flow's settings, for queries on a stage's database
shell-script:
	STAGE=$${STAGE:-script} $(PNR_CMD) $(SCRIPT)

include checks.mk
include checks_physical.mk
include views.mk
include flow/power.mk

# Variables that run a command when expanded stay out of the environment,
# which every recipe line would otherwise expand again.
unexport DESIGN_FILES power_bench POWER_BENCH_TOP POWER_BENCH_FILES POWER_CASE POWER_PERIOD_NS POWER_SCOPE POWER_SOURCES POWER_PLUSARGS
include pictures.mk
