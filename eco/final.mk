# FINAL REVISION SOURCES
# The final revision is the base RTL and bench with the patches in eco/
# applied to a copy, so the base sources stay as frozen.
FINAL_DIR = build/final
FINAL_PATCHES = $(wildcard eco/final-rtl.patch eco/final-tb.patch)
FINAL_RTL_FILES = $(patsubst rtl/%,$(FINAL_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

# RUN=final synthesizes the copy, and RTL_FILES on the command line still wins
ifeq ($(RUN),final)
RTL_FILES = $(FINAL_RTL_FILES)
DESIGN_JSON = $(FINAL_DIR)/design.json
SIGNOFF_VARS = -D variant=final -D design=$(FINAL_DIR)/design.json

# FINAL LAYOUT
# The final revision keeps the base's die and pins (flow/pxa/outline_base.def)
# and lays its own columns out inside, its tail street grown into column C's
# spare height. The base's routed DEF is the reference of its frozen outline
# and supply pins.
BASE_DEF = build/flow/base/final/$(TOP).def
SPARE_STREETS = C,3
UTILIZATION = 62
# The final's tree came out with 0.99 ns of skew behind nets of up to 5.7 mm
# (run 045), which one buffer a load cures (0.62 ns, run 046). Balanced to
# within 0.25 ns, its lanes' gated registers took the clock 0.24 ns after
# the free ones that they feed (setup -0.55 ns, run 048); within 0.45 ns
# setup closed at +0.29 ns and the skew at 0.56 ns.
CLOCK_SPLIT_LENGTH = 1500
CLOCK_SKEW_TARGET = 0.45

# The base is built in a make of its own, without the final's settings.
$(BASE_DEF):
	env -u RTL_FILES -u BUILD_DIR -u SYNTH_DIR -u OUTLINE_DEF -u SPARE_STREETS -u CLOCK_SPLIT_LENGTH -u CLOCK_SKEW_TARGET -u UTILIZATION -u DESIGN_JSON -u SIGNOFF_VARS \
	  $(MAKE) gds RUN=base
endif

.PHONY: final-src

final-src: $(FINAL_DIR)/design.json

$(FINAL_DIR)/sources.sig: $(FINAL_PATCHES) $(sort $(wildcard rtl/* tb/*)) design.json eco/final.mk FORCE
	$(call signature,)

# The design description names the copy and the final revision's cases
define FINAL_DESIGN
import json
design = json.load(open("design.json"))
def copied(name):
    return "$(FINAL_DIR)/src/" + name if name.startswith(("rtl/", "tb/")) else name
for part in (design, design["bench"]):
    part["files"] = [copied(name) for name in part["files"]]
    part["inc"] = [copied(name) for name in part["inc"]]
design["bench"]["data"] = ["tests/cases_final" if name == "tests/cases" else name for name in design["bench"]["data"]]
with open("$(FINAL_DIR)/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export FINAL_DESIGN

# A patch applies exactly, without fuzz and never reversed, or the copy is not made
$(FINAL_RTL_FILES) $(FINAL_DIR)/design.json &: $(FINAL_DIR)/sources.sig
	rm -rf $(FINAL_DIR)/src $(FINAL_DIR)/design.json
	mkdir -p $(FINAL_DIR)/src
	cp -R rtl tb $(FINAL_DIR)/src/
	patch -d $(FINAL_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < eco/final-rtl.patch
	$(if $(wildcard eco/final-tb.patch),patch -d $(FINAL_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < eco/final-tb.patch)
	python3 -c "$$FINAL_DESIGN"
