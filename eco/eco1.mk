# ECO1 REVISION SOURCES
# The first metal-only change of the final revision: the final's copy of the
# RTL and bench with the patches eco/eco1-*.patch applied on top, so that
# the base and final sources stay as they are.
ECO1_DIR = build/eco1
ECO1_PATCHES = $(wildcard eco/eco1-rtl.patch eco/eco1-tb.patch)
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

# The eco1 RTL is synthesized only for the equivalence check's hints. The
# netlist that sign-off compares the layout with is the final's synthesized
# netlist with the change applied (CHANGED NETLIST below).
ifeq ($(RUN),eco1)
RTL_FILES = $(ECO1_RTL_FILES)
DESIGN_JSON = $(ECO1_DIR)/design.json
SIGNOFF_VARS = -D variant=eco1 -D design=$(ECO1_DIR)/design.json
SYNTH_DIR = $(BUILD_DIR)/resynth
endif

.PHONY: eco1-src eco1-netlist

eco1-src: $(ECO1_DIR)/design.json

$(ECO1_DIR)/sources.sig: $(FINAL_DIR)/design.json $(ECO1_PATCHES) eco/eco1.mk FORCE
	$(call signature,)

# The design description names the copy and, once they exist, the change's cases
define ECO1_DESIGN
import json, os
design = json.load(open("$(FINAL_DIR)/design.json"))
def copied(name):
    return name.replace("$(FINAL_DIR)/src/", "$(ECO1_DIR)/src/")
for part in (design, design["bench"]):
    part["files"] = [copied(name) for name in part["files"]]
    part["inc"] = [copied(name) for name in part["inc"]]
if os.path.isdir("tests/cases_eco1"):
    design["bench"]["data"] = ["tests/cases_eco1" if name == "tests/cases_final" else name for name in design["bench"]["data"]]
with open("$(ECO1_DIR)/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export ECO1_DESIGN

# A patch applies exactly, without fuzz and never reversed, or the copy is not made
$(ECO1_RTL_FILES) $(ECO1_DIR)/design.json &: $(ECO1_DIR)/sources.sig
	rm -rf $(ECO1_DIR)/src $(ECO1_DIR)/design.json
	mkdir -p $(ECO1_DIR)/src
	cp -R $(FINAL_DIR)/src/rtl $(FINAL_DIR)/src/tb $(ECO1_DIR)/src/
	patch -d $(ECO1_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < eco/eco1-rtl.patch
	$(if $(wildcard eco/eco1-tb.patch),patch -d $(ECO1_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < eco/eco1-tb.patch)
	python3 -c "$$ECO1_DESIGN"

# ECO1 LAYOUT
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
