# 8-LANE DERIVATIVE SOURCES
# Level pxa8 carries the lp revision's function at 8 lanes. Its sources are
# lp's copy of the RTL and bench with eco/pxa8-rtl.patch and
# eco/pxa8-tb.patch applied on top; designs/pxa8.json names the copy.
PXA8_DIR = build/pxa8
PXA8_PATCHES = $(wildcard eco/pxa8-rtl.patch eco/pxa8-tb.patch)
PXA8_RTL_FILES = $(patsubst rtl/%,$(PXA8_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

ifeq ($(RUN),pxa8)
# The derivative keeps the die and signal pins of release 1.5.
OUTLINE_DEF = flow/pxa/outline_pxa8.def
RTL_FILES = $(PXA8_RTL_FILES)
DESIGN_JSON = designs/pxa8.json
SIGNOFF_CONFIG = signoff/pxa8.toml
SIGNOFF_VARS =

# PXA8 LAYOUT
# Its own outline, sized at the floorplan from its synthesized cells as the
# base's was, with the 16-lane block's columns: eight lane pairs, the window
# memory and vector buffer at the converter band, the queue at the pixel
# pins and the register block under the APB pins.
#
# Four smaller outlines in this plan overflowed global routing (runs 100
# to 102 and 106, runs/100-pxa8-respin.rst): streets and band sized on run
# 086's routed cells (57.3% planned), lane streets kept at 120 um with a
# band of 250 um (55.9%), a band of 265 um with channel B-C at 156 um
# (55.1%), and run 101's outline with Metal3 held back 0.4 (55.9%). The
# lane streets and street A2 are bound by the wires along them, not by
# their cells, so the outline stays that of release 1.4.
MACRO_TABLE = flow/pxa/macros_pxa8.tsv
UTILIZATION = 57
# A lane street holds one lane (about 48,000 um2 of cells) between its two
# macros, about 100 um at the streets' density.
MIN_STREET = 100
# Column C's streets also span channel B-C and the east band beside them.
# Sized in its column's width alone, the tail's 206,000 um2 of cells made
# column C the tallest by 230 um and padded every lane street of columns A
# and B. Lane 7's street, the column's shortest at 100 um, stood at 81.7%
# at placement and had no room for its tree's buffers (run 081).
WIDE_STREETS = C,1 C,2 C,3
PXA8_FLOORPLAN_SETTINGS = WIDE_STREETS
CLOCK_SKEW_TARGET = 0.45
# Channels of 120 um, as the 16-lane block's, overflowed global routing
# (run 082, 12% of the die over what detailed routing can fill, 6,848 gcell
# edges short): the lane streets are half as high, so more of the vertical
# traffic turns in the channels, and column C's streets reach into channel
# B-C. At 150 um global routing left no edge short (run 083).
CHANNEL = 150
# The east band gives up 0.5 um, which keeps the die on release 1.4's site
# grid and inside its slot with the re-spin's 0.3 um wider converter band.
EAST_BAND = 39.5

# SPARE CELLS
# A street holds one lane, half the 16-lane block's cells, so the same grid
# of clusters came to 1.91% of the cell area (run 086). A cluster here keeps
# every kind with one flip-flop and four AND-OR cells, about 230 um2 against
# 290 um2.
SPARE_CELLS = flop:sg13g2_dfrbpq_1:1 inverter:sg13g2_inv_2:3 buffer:sg13g2_buf_2:1 nand:sg13g2_nand2_1:3 nor:sg13g2_nor2_1:2 andor:sg13g2_a21oi_1:4 mux:sg13g2_mux2_1:2

# POWER MEASURES OF THE LP REVISION
CLOCK_LEAF_BUFFER = sg13g2_buf_4
CLOCK_LEAF_REACH = 250
SPARE_FLOP_LEAVES = any
CLOCK_GATE_SPLIT_LENGTH = 600
CLOCK_GATE_SPLIT_BUFFER = sg13g2_buf_8
LP_CTS_SETTINGS = CLOCK_LEAF_BUFFER CLOCK_LEAF_REACH SPARE_FLOP_LEAVES CLOCK_GATE_SPLIT_LENGTH CLOCK_GATE_SPLIT_BUFFER
ROUTE_MAX_WIRE_LENGTH = 1000
LP_ROUTE_SETTINGS = ROUTE_MAX_WIRE_LENGTH
SPARE_SUPPLY_CLEARANCE = 1.0
# The core reset synchronizer stood at the east edge of column B, pulled by
# the tail street, and its tree missed the converter band by 1.5 ns at
# placement (run 080).
RESET_SYNC_CELLS = u_core_reset.*
# The kept reset tree's 1x and 2x buffers drove up to 0.28 pF of routed
# wire each: at global routing the tree reached the converter's registers
# 0.78 ns late, and the repair there rebuilt the window memory's capture
# logic 700 um from its pins (run 084, -0.608 ns after the ECO stage).
RESET_TREE_CELLS = sg13g2_buf_4 sg13g2_inv_4
# The scan enable's tree stays as the electrical repair sized it: raised,
# the ECO stage ended at -0.647 ns on the vector buffer's read into
# u_vecbuf.element[17], through a chain of 12 buffers from the macro (run
# 114), where the tree as sized closed at +0.045 ns with the scan enable
# 1.26 ns inside its budget (run 113).
SCAN_ENABLE_RAISE = 0
LP_PLACE_SETTINGS = SPARE_SUPPLY_CLEARANCE RESET_SYNC_CELLS RESET_TREE_CELLS WIDE_STREETS
ECO_HOLD_MARGIN = 0.04
ECO_CLOCK_SKEW_TARGET = 0.35
ECO_FINAL_ELECTRICAL = 1
# The first round's hold cells, aimed at 0.04 ns on the routing's
# extraction, left +0.010 ns at fast on their own extraction (run 085), so
# later rounds repair hold again until it reaches 0.03 ns.
ECO_HOLD_FLOOR = 0.03
# Run 105's rounds ended at -0.442 ns at slow on 16 endpoints, each behind
# a 1x buffer or gate driving about 0.2 pF of routed wire. A first pass
# strengthened those and left a lane's adder path at -0.084 ns, whose
# slowest gate took 0.27 ns, so the later passes take gates over 0.15 ns.
ECO_SIZING_DELAY = 0.45 0.15
REVISION_ECO_SETTINGS = ECO_FINAL_ELECTRICAL ECO_SRAM_OUTPUT_REACH ECO_SRAM_OUTPUT_LOAD ECO_HOLD_FLOOR ECO_SIZING_DELAY
endif

.PHONY: pxa8-src

pxa8-src: $(PXA8_RTL_FILES)

$(PXA8_DIR)/sources.sig: $(LP_DIR)/design.json $(PXA8_PATCHES) designs/pxa8.json eco/pxa8.mk FORCE
	$(call signature,)

# A patch applies exactly, without fuzz and never reversed, or the copy is
# not made. Every file that designs/pxa8.json names must then exist.
$(PXA8_RTL_FILES) $(PXA8_DIR)/src/tb/pxa_tb.sv &: $(PXA8_DIR)/sources.sig
	rm -rf $(PXA8_DIR)/src
	mkdir -p $(PXA8_DIR)/src
	cp -R $(LP_DIR)/src/rtl $(LP_DIR)/src/tb $(PXA8_DIR)/src/
	$(foreach patch,$(PXA8_PATCHES),patch -d $(PXA8_DIR)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < $(patch) &&) true
	python3 -c "import json, os, sys; design = json.load(open('designs/pxa8.json')); \
	  missing = [name for name in design['files'] + design['bench']['files'] if not os.path.isfile(name)]; \
	  sys.exit('FAIL pxa8 sources: designs/pxa8.json names missing files ' + ' '.join(missing) if missing else 0)"
