# 8-LANE DERIVATIVE SOURCES
# Level pxa8 carries the lp revision's function at 8 lanes. Its sources are
# lp's copy of the RTL and bench with eco/pxa8-rtl.patch and
# eco/pxa8-tb.patch applied on top; designs/pxa8.json names the copy.
PXA8_DIR = build/pxa8
PXA8_PATCHES = $(wildcard eco/pxa8-rtl.patch eco/pxa8-tb.patch)
PXA8_RTL_FILES = $(patsubst rtl/%,$(PXA8_DIR)/src/rtl/%,$(sort $(wildcard rtl/pxa*.sv)))

ifeq ($(RUN),pxa8)
RTL_FILES = $(PXA8_RTL_FILES)
DESIGN_JSON = designs/pxa8.json
SIGNOFF_CONFIG = signoff/pxa8.toml
SIGNOFF_VARS =

# PXA8 LAYOUT
# Its own outline, sized at the floorplan from its own cells, with three
# columns of stacked pairs: eight lane pairs, the window memory and vector
# buffer at the converter band, the queue and tail pairs in the last column
# at the pixel pins, and the register block under the APB pins.
MACRO_TABLE = flow/pxa/macros_pxa8.tsv
UTILIZATION = 57
# Each street and the converter band are sized on the routed cells that run
# 086 placed there (scripts/street_area.py), at the streets' density, in
# place of the 16-lane block's 19% growth on the synthesized units: the
# converter band's routed cells came to 1% over the converter's synthesized
# area and the tail street's to 11% over the tail's and pixel unit's, so the
# band came out 40 um wider and column C 20 um taller than their cells need.
STREET_AREAS = flow/pxa/streets_pxa8.tsv
# Lane 7's street spans channel B-C and the east band (972 um), where 85 um
# hold its 59,400 um2 at 72%.
MIN_STREET = 85
# The lane streets of columns A and B carry more wires along them than
# their cells need room for: sized on their cells alone (112 to 123 um),
# global routing came out 1,367 gcell edges short, along the east ends of
# those streets and through street A2 (run 100), where run 086's streets of
# 124 and 129 um had routed. Street A2, the window memory's and vector
# buffer's, carried the most (350 nets across the column's middle in run
# 086, 1,475 nets out of its east end in run 100).
STREET_MINIMA = A,*:120 B,*:120 A,2:124
# The converter band keeps 250 um at least: at 233 um (run 100) 8,200 um2
# more of the converter stood in street A2 than in run 086.
CONVERTER_BAND = 250
# Column C's streets also span channel B-C and the east band beside them.
# Sized in its column's width alone, the tail's 206,000 um2 of cells made
# column C the tallest by 230 um and padded every lane street of columns A
# and B. Lane 7's street, the column's shortest at 100 um, stood at 81.7%
# at placement and had no room for its tree's buffers (run 081).
WIDE_STREETS = C,1 C,2 C,3
CLOCK_SKEW_TARGET = 0.45
# The channels share the 300 um that run 086 gave them, which routed
# without a violation, in proportion to the nets at each one's busiest cut
# in its routed layout (scripts/route_traffic.py): channel A-B 452 nets at
# the lane 1 and lane 4 macros, channel B-C 437 at lane 4's. Channels of
# 120 um overflowed global routing (run 082).
CHANNELS = 152.64 147.36
# The east band's busiest cut held 72 nets (beside the tail memory), 64% of
# its usable tracks at 40 um.
EAST_BAND = 32
PXA8_FLOORPLAN_SETTINGS = WIDE_STREETS STREET_AREAS CHANNELS STREET_MINIMA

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
LP_PLACE_SETTINGS = SPARE_SUPPLY_CLEARANCE RESET_SYNC_CELLS RESET_TREE_CELLS WIDE_STREETS
ECO_HOLD_MARGIN = 0.04
ECO_CLOCK_SKEW_TARGET = 0.35
ECO_FINAL_ELECTRICAL = 1
# The first round's hold cells, aimed at 0.04 ns on the routing's
# extraction, left +0.010 ns at fast on their own extraction (run 085), so
# later rounds repair hold again until it reaches 0.03 ns.
ECO_HOLD_FLOOR = 0.03
LP_ECO_SETTINGS = ECO_FINAL_ELECTRICAL ECO_SRAM_OUTPUT_REACH ECO_SRAM_OUTPUT_LOAD ECO_HOLD_FLOOR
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
