# ECO1 METAL-ONLY CHANGE
# The eco1 change made in metal alone on the final revision's routed layout
# on its spare cells. It no longer builds the eco1 layout, and no make file
# includes it. It runs at the commit that the README names, on that
# commit's final layout.
ifeq ($(RUN),eco1)
SYNTH_DIR = $(BUILD_DIR)/resynth
# The change is made in metal on the final revision's routed database,
# which a make of its own builds first. No stage before it is run here.
ifeq ($(RUN),eco1)
METAL_START = build/flow/final/6_eco.odb
METAL_START_DEF = build/flow/final/final/$(TOP).def
ECO_CHANGE = eco/eco1-netlist.txt
UTILIZATION = 62
PHYSICAL_STAGE = 6_eco
METAL_SETTINGS = $(KIT_SETTINGS) ECO_CHANGE METAL_START METAL_START_DEF SPARE_CELLS SPARE_TIE_FANOUT \
  METAL_SPARE_REACH METAL_SUPPLY_MARGIN METAL_WINDOW_MARGIN METAL_ATTEMPTS METAL_NEIGHBOUR_DISTANCE

$(METAL_START) $(METAL_START_DEF) &: FORCE
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory gds RUN=final

eco: $(BUILD_DIR)/6_eco.odb

$(BUILD_DIR)/metal.sig: $(METAL_START) $(METAL_START_DEF) $(ECO_CHANGE) flow/pxa/metal.tcl flow/lib/metal.tcl flow/lib/metal_route.tcl \
  $(FLOW_TCL) $(PNR_HOOKS) constraints/pxa_func.sdc constraints/pxa_shift.sdc constraints/pxa_common.sdc scripts/check_metal_change.py \
  scripts/trace_scan_chains.py FORCE
	$(call signature,$(METAL_SETTINGS))

# CHANGED NETLIST
# The change list applied to the final revision's synthesized netlist, the
# nets that layout made named through eco/eco1-synth-nets.txt
ECO1_NETLIST = $(BUILD_DIR)/synth/$(TOP).v

eco1-netlist: $(ECO1_NETLIST)

$(ECO1_NETLIST): build/flow/final/synth/$(TOP).v $(ECO_CHANGE) eco/eco1-synth-nets.txt scripts/apply_change.py
	@mkdir -p $(@D)
	python3 scripts/apply_change.py --netlist $< --change $(ECO_CHANGE) --nets eco/eco1-synth-nets.txt --out $@

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/metal.sig
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/final
	STAGE=metal $(PNR_CMD) -log $(BUILD_DIR)/logs/7_metal.log flow/pxa/metal.tcl > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/logs/7_metal.log; exit 1; }
	python3 scripts/trace_scan_chains.py --netlist $(BUILD_DIR)/final/$(TOP).v --chains $(SCAN_CHAINS) --out $(BUILD_DIR)/reports/scan_chains.txt
	@cat $(BUILD_DIR)/reports/7_metal.check
endif

# METAL CHECKS
test-metal-check:
	@mkdir -p $(FAULT_DIR)
	$(PYTHON_EXE) tests/faults/metal_mask_shape.py --start $(FAULT_DIR)/mask_start.gds --result $(FAULT_DIR)/mask_result.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/check_metal_mask.py --start $(FAULT_DIR)/mask_start.gds --result $(FAULT_DIR)/mask_result.gds,metal_mask,^FAIL metal mask)
	python3 tests/faults/metal_cell_moved.py --def $(BUILD_DIR)/final/$(TOP).def --out $(FAULT_DIR)/metal_moved.def
	$(call expect_failure,python3 scripts/check_metal_change.py --start $(METAL_START_DEF) --result $(FAULT_DIR)/metal_moved.def \
	  --nets $(BUILD_DIR)/metal/touched.txt,metal_change,^FAIL metal change)

# doc/eco1_area.png, drawn from the change's DEF and report against the
# final revision's DEF
picture-eco1:
	python3 scripts/eco_picture.py --start build/flow/final/final/$(TOP).def --def build/flow/eco1/final/$(TOP).def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --report build/flow/eco1/reports/7_metal.tsv --png doc/eco1_area.png
