# LP REVISION SOURCES
# The power-recovery revision: the eco1 revision's function, laid out again
# on all layers. Its sources are the eco1 copy of the RTL and bench with
# eco/lp-rtl.patch applied on top; the bench is eco1's, unchanged.
LP_DIR = build/lp
LP_PATCHES = $(wildcard eco/lp-rtl.patch)
LP_RTL_FILES = $(patsubst rtl/%,$(LP_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

ifeq ($(RUN),lp)
RTL_FILES = $(LP_RTL_FILES)
DESIGN_JSON = $(LP_DIR)/design.json
SIGNOFF_VARS = -D variant=lp -D design=$(LP_DIR)/design.json

# LP LAYOUT
# The lp revision keeps the base's routed die, pins and supply pins, and
# lays its columns out inside as the final revision does (eco/final.mk):
# the same outline file, tail street, utilization target and tree settings.
BASE_DEF = build/flow/base/final/$(TOP).def
SPARE_STREETS = C,3
UTILIZATION = 62
CLOCK_SPLIT_LENGTH = 1500
# The 88 gates of the RTL change stand at their registers, up to 880 um from
# the buffer that drives them, and the tree's nets to them reach up to
# 1,440 um, under the final's split length: on global routing's estimate
# one such net (0.53 pF) gave the pixel unit's gate 1.05 ns of delay, and
# hold read -0.90 ns at the fast corner (run 072). A net that drives a gate
# and reaches over 600 um gets an 8x buffer for each load. Splitting every
# net at 600 um took 1,005 16x buffers onto the free-running tree (run 073).
CLOCK_GATE_SPLIT_LENGTH = 600
CLOCK_GATE_SPLIT_BUFFER = sg13g2_buf_8
# The fast hold repaired to 0.04 ns, so that the routed layout keeps eco1's
# +0.028 ns (run 075 ended at +0.028 ns with a margin of 0.03 ns)
ECO_HOLD_MARGIN = 0.04
# The ECO stage balances the clock's branches on the routed extraction to
# within 0.35 ns of the latest sink: at the final's 0.45 ns, run 076 ended
# with 0.636 ns of skew at slow, the new gates' small branches (readback,
# push cycles, operands) 0.6 ns ahead after the rounds' repairs.
ECO_CLOCK_SKEW_TARGET = 0.35
# Slew and capacitance are checked once more on the extraction of the ECO
# stage's last routing, SRAM outputs included (run 077: a scan-enable
# buffer at 4.4 ns of slew and 14 SRAM outputs over 64 fF, which sign-off's
# electrical check failed).
ECO_FINAL_ELECTRICAL = 1
REVISION_ECO_SETTINGS = ECO_FINAL_ELECTRICAL ECO_SRAM_OUTPUT_REACH ECO_SRAM_OUTPUT_LOAD
CLOCK_SKEW_TARGET = 0.45

# POWER RECOVERY (doc/plan.rst, "Power recovery")
# Leaf buffers of 4x drive: the leaves' 8x and 16x buffers took 8.8 mW of
# run 068's 60.67 mW in internal power (runs/power-068.rst).
CLOCK_LEAF_BUFFER = sg13g2_buf_4
# A leaf that a far spare flip-flop stretches keeps its 8x or 16x buffer
# (design review W2), and the spare flip-flops join the nearest leaf of any
# branch, since the RTL gates leave few free-running ones (W3).
CLOCK_LEAF_REACH = 250
SPARE_FLOP_LEAVES = any
LP_CTS_SETTINGS = CLOCK_LEAF_BUFFER CLOCK_LEAF_REACH SPARE_FLOP_LEAVES CLOCK_GATE_SPLIT_LENGTH CLOCK_GATE_SPLIT_BUFFER
# The repair on global routes buffered 6,650 wires over 500 um on run 074
# (4,181 on the final's run 062), most of them longer only by the detours
# of a congested route, and its buffers then overflowed global routing
# (GRT-0232). The router's own optimum lies near 1,470 um (RSZ-0065); lp's
# repair there bounds wires at 1,000 um, and the ECO stage repairs on the
# extraction as before.
ROUTE_MAX_WIRE_LENGTH = 1000
LP_ROUTE_SETTINGS = ROUTE_MAX_WIRE_LENGTH
# lp's routed utilization stands in the pending list under its own row
UTILIZATION_PENDING_KEY = routed_utilization_lp
# Spare cells clear of the supply via pads, so that a change reaches their
# pins without laying its neighbours' wiring again (design review L1)
SPARE_SUPPLY_CLEARANCE = 1.0
LP_PLACE_SETTINGS = SPARE_SUPPLY_CLEARANCE

# The base is built in a make of its own, without lp's settings.
$(BASE_DEF):
	$(WITHOUT_RUN_SETTINGS) env -u SPARE_STREETS -u CLOCK_SPLIT_LENGTH -u CLOCK_SKEW_TARGET -u UTILIZATION \
	  $(MAKE) gds RUN=base
endif

.PHONY: lp-src

lp-src: $(LP_DIR)/design.json

$(LP_DIR)/sources.sig: $(ECO1_DIR)/design.json $(LP_PATCHES) eco/lp.mk FORCE
	$(call signature,)

# The design description names the copy; the bench and its cases stay eco1's
define LP_DESIGN
import json
design = json.load(open("$(ECO1_DIR)/design.json"))
def copied(name):
    return name.replace("$(ECO1_DIR)/src/", "$(LP_DIR)/src/")
for part in (design, design["bench"]):
    part["files"] = [copied(name) for name in part["files"]]
    part["inc"] = [copied(name) for name in part["inc"]]
with open("$(LP_DIR)/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export LP_DESIGN

# A patch applies exactly, without fuzz and never reversed, or the copy is not made
$(LP_RTL_FILES) $(LP_DIR)/design.json &: $(LP_DIR)/sources.sig
	rm -rf $(LP_DIR)/src $(LP_DIR)/design.json
	mkdir -p $(LP_DIR)/src
	cp -R $(ECO1_DIR)/src/rtl $(ECO1_DIR)/src/tb $(LP_DIR)/src/
	$(if $(LP_PATCHES),patch -d $(LP_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < eco/lp-rtl.patch)
	python3 -c "$$LP_DESIGN"
include eco/lp-equiv.mk
