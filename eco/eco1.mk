# ECO1 REVISION SOURCES
# The final revision with the slow tail component behind CTRL bit 2: the
# final's copy of the RTL and bench with the patches eco/eco1-*.patch
# applied on top, so that the base and final sources stay as they are.
ECO1_DIR = build/eco1
ECO1_PATCHES = $(wildcard eco/eco1-rtl.patch eco/eco1-tb.patch)
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

ifeq ($(RUN),eco1)
RTL_FILES = $(ECO1_RTL_FILES)
DESIGN_JSON = $(ECO1_DIR)/design.json
SIGNOFF_VARS = -D variant=eco1 -D design=$(ECO1_DIR)/design.json

# ECO1 LAYOUT
# The eco1 revision is laid out from its RTL in the base's outline, signal
# pins and supply pins, as the final revision is (eco/final.mk): the same
# outline file, tail street, utilization target and tree settings.
BASE_DEF = build/flow/base/final/$(TOP).def
SPARE_STREETS = C,3
UTILIZATION = 62
CLOCK_SPLIT_LENGTH = 1500
CLOCK_SKEW_TARGET = 0.45

# The base is built in a make of its own, without eco1's settings.
$(BASE_DEF):
	$(WITHOUT_RUN_SETTINGS) env -u SPARE_STREETS -u CLOCK_SPLIT_LENGTH -u CLOCK_SKEW_TARGET -u UTILIZATION \
	  $(MAKE) gds RUN=base
endif

.PHONY: eco1-src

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
