# DESIGN
TOP = pxa
RTL_FILES ?= $(sort $(wildcard rtl/pxa*.sv))

# KIT
# The flow's platform copies of the kit's views come first, because sign-off
# reads the layout with them. The two-port SRAMs exist only in the kit.
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
kit_view = $(firstword $(wildcard $(KIT_FLOW_DIR)/$(1)) $(KIT_DIR)/$(2))
TECH_LEF = $(KIT_FLOW_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(KIT_FLOW_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIBS = $(KIT_FLOW_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIBS = $(KIT_FLOW_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(call kit_view,lef/$(macro).lef,sg13g2_sram/lef/$(macro).lef))
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_slow_1p08V_125C.lib,sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib))
MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_fast_1p32V_m55C.lib,sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib))
CELL_GDS = $(call kit_view,gds/sg13g2_stdcell.gds,sg13g2_stdcell/gds/sg13g2_stdcell.gds)
MACRO_GDS = $(foreach macro,$(MACROS),$(call kit_view,gds/$(macro).gds,sg13g2_sram/gds/$(macro).gds))
LAYER_MAP = $(KIT_FLOW_DIR)/sg13g2.map
LAYER_RC = $(KIT_FLOW_DIR)/setRC.tcl
RCX_RULES = $(KIT_FLOW_DIR)/rcx_patterns.rules
SITE = CoreSite
DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1

# SYNTHESIS
# Scan flops come in after the floorplan, and delay cells only from hold repair.
SYNTH_SDC = constraints/pxa_func.sdc
SYNTH_EFFORT = medium
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# FLOORPLAN
UTILIZATION = 57
# The 16-lane revisions keep release 1.0's die and signal pins, and lay
# their columns out inside; a level of its own outline sets this empty.
OUTLINE_DEF ?= flow/pxa/outline_base.def
DIE_MARGIN = 10
CONVERTER_BAND = 150
# Vertical wires cross the macro rows only in the converter band, the
# channels and the east band, so the channels are sized for that traffic.
CHANNEL = 120
EAST_BAND = 40
NORTH_BAND = 0
SOUTH_BAND = 0
MIN_STREET = 160
MACRO_HALO = 4
MACRO_TABLE = flow/pxa/macros.tsv
# Pairs stand in rows across the columns (rows), or each column stacks its
# own pairs (columns).
STACKING = columns
# Streets are sized for their routed cells at one density. Routing grew the
# lane streets' synthesized area by 19% on the outline of run 039.
STREET_DENSITY = 76
PLACE_GROWTH = 1.19
# A column's spare height goes to the street named here for it, and is
# otherwise spread over all its streets.
SPARE_STREETS =
# The APB pins stand at the north end of this column.
REGISTER_COLUMN = A
SIGNAL_LAYERS = Metal2-Metal5
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2

# POWER GRID
RAIL_WIDTH = 0.44
TOP_STRAP_WIDTH = 2.2
TOP_STRAP_PITCH = 75.6
MACRO_STRAP_WIDTH = 2.0
MACRO_STRAP_PITCH = 24.0

# SCAN
SCAN_CHAINS = 16
SCAN_APB_CHAIN = 15
SCAN_SWAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SYNC_FIRST_STAGE = *.stage0*

# PLACEMENT
# The fenced streets hold about 80% of their rows, so the placer's target
# density must allow it.
PLACE_DENSITY = 0.84
FENCE_REACH = 14
MAX_WIRE_LENGTH = 500
RESET_REGISTERS = *_reset.stage1*
HOLD_MARGIN = 0.1
SETUP_MARGIN = 0.0
# The scan enable's tree buffers are raised above the electrical repair's
# sizes before the tree is held (flow/lib/scan.tcl); 0 holds them as sized.
SCAN_ENABLE_RAISE ?= 1

# SPARE CELLS
# One cluster's spare cells as kind:cell:count. Every register has a spare
# of each kind within SPARE_DISTANCE um, a cluster's cells lie along row
# segments SPARE_CLUSTER_WIDTH um wide, and a tie cell drives at most
# SPARE_TIE_FANOUT inputs, the library's fanout limit.
SPARE_CELLS = flop:sg13g2_dfrbpq_1:2 inverter:sg13g2_inv_2:3 buffer:sg13g2_buf_2:1 nand:sg13g2_nand2_1:3 nor:sg13g2_nor2_1:2 andor:sg13g2_a21oi_1:5 mux:sg13g2_mux2_1:2
SPARE_DISTANCE = 150
SPARE_CLUSTER_WIDTH = 20
SPARE_TIE_FANOUT = 8
# Clearance in um between a spare cell and the supply via pads on its row's
# rails; empty places them as release 1.1 did.
SPARE_SUPPLY_CLEARANCE ?=

# CLOCK TREE
# A leaf takes at most 7 registers, one under the library's fanout of 8, so
# that every leaf has room for a spare flip-flop beside it: with 8, the
# spares' clock wires ran up to 1.55 mm and their clock pins' slew reached
# 207 ps at typical against sign-off's 150 ps (run 060).
CTS_CLUSTER_SIZE = 7
CTS_CLUSTER_DIAMETER = 100
CTS_MAX_SKEW = 0.15
CTS_BUFFERS = sg13g2_buf_16 sg13g2_buf_8
CLOCK_TRUNK_LAYERS = Metal4-Metal5
# Gated branches are delayed to within this of the latest sink, in steps of
# about one buffer's delay at the slow corner. Placement's estimate read the
# skew 0.25 ns below the routed layout's on run 040.
CLOCK_SKEW_TARGET = 0.25
CLOCK_DELAY_BUFFER = sg13g2_buf_2
CLOCK_DELAY_STEP = 0.1
# Tree nets whose loads lie further than this from their driver, in um in
# all, get a buffer for each load; 0 leaves them.
CLOCK_SPLIT_LENGTH = 0
# Tree nets that drive a clock gate are split from this length on, each load
# then taking a CLOCK_GATE_SPLIT_BUFFER; empty treats them as other nets.
CLOCK_GATE_SPLIT_LENGTH ?=
CLOCK_GATE_SPLIT_BUFFER ?=
# Leaf buffers that drive only flip-flops take this cell once the tree is
# built; empty keeps the builder's cells.
CLOCK_LEAF_BUFFER ?=
# A leaf whose pins span more than this many um (half-perimeter) once the
# spare flip-flops have joined keeps the builder's cell; empty keeps none.
CLOCK_LEAF_REACH ?=
# Leaves that a spare flip-flop may join: free (behind no clock gate) or any
SPARE_FLOP_LEAVES ?= free

# ROUTING
# Metal2 carries the SRAM and cell pins, but it is also one of the two
# vertical layers that cross the macro rows, so global routing may use half
# of its tracks.
ROUTE_ADJUSTMENTS = Metal2:0.5 Metal3:0.5 Metal4:0.15 Metal5:0.15
MACRO_METAL1_MARGIN = 0.3
# Longest wire that the repair on global routes leaves unbuffered; empty
# takes MAX_WIRE_LENGTH.
ROUTE_MAX_WIRE_LENGTH ?=
# Margins of the repair on global routing's estimate
ROUTE_SETUP_MARGIN = 0.2
ROUTE_HOLD_MARGIN = 0.06

# EXTRACTION
# The layout tool's own extraction gave about a quarter of the wire
# resistance that the kit's extraction rules give with the cuts' resistance
# from the technology LEF, which sign-off reads (run 049: the worst path
# +0.49 ns in the flow against +0.03 ns at sign-off), so the routed stages
# are extracted as sign-off extracts them. Sign-off reads the slow
# corner at maximum and the fast corner at minimum RC, 12% above and below
# the nominal capacitance, and so do the flow and the views.
RC_SCALE_slow = 1.12
RC_SCALE_fast = 0.88

# ECO
# The ECO stage times as sign-off does, so its margins cover only what its
# own repairs change once they are routed and extracted.
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.03
ECO_ELECTRICAL_MARGIN = 5
# Rounds of repair, each on the extraction of the one before
ECO_ROUNDS = 3
# Fast hold that a later round must reach on the extraction of the one
# before, in ns; empty stops the rounds once hold is met.
ECO_HOLD_FLOOR ?=
# Clock branches are balanced again on the extraction to within this of the
# latest sink; 0 leaves the tree as routed.
ECO_CLOCK_SKEW_TARGET = 0.45
# 1: the ECO stage checks slew and capacitance once more on the extraction
# of its last routing, SRAM outputs included, and repairs what stands over;
# empty ends with the rounds.
ECO_FINAL_ELECTRICAL ?=
# Cells slower than this many ns on a path that still fails setup on the
# extraction after the rounds are made stronger; empty skips that pass.
ECO_SIZING_DELAY ?=
# The base holds the SRAMs' output nets in the ECO stage's electrical
# repair (flow/pxa/eco.tcl, repair_electrical): in release 1.0's outline its
# rounds grew the vector buffer's read into a chain of 16 buffers (run 120).
ECO_KEEP_SRAM_OUTPUTS ?=
# The base then buffers the SRAM outputs that stand over in the electrical
# check on its last routing (ECO_FINAL_ELECTRICAL above): with the nets
# held, run 127 left the vector buffer's B_DOUT[19] at 78.94 fF where
# sign-off allows 64 fF.
ifeq ($(RUN),base)
ECO_KEEP_SRAM_OUTPUTS = 1
ECO_FINAL_ELECTRICAL = 1
REVISION_ECO_SETTINGS = ECO_FINAL_ELECTRICAL ECO_SRAM_OUTPUT_REACH ECO_SRAM_OUTPUT_LOAD
endif
# SRAM outputs with a load further than this many um take a buffer at the
# pin in that check
ECO_SRAM_OUTPUT_REACH ?= 400
# or more than this many pF on its net at the slow corner (the SRAMs allow
# 64 fF as sign-off reads their Liberty)
ECO_SRAM_OUTPUT_LOAD ?= 0.055
# The SRAMs' input slew limit at the slow corner, from the kit's Liberty
MACRO_MAX_SLEW = 0.5952
MACRO_INPUT_BUFFER = sg13g2_buf_4
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 30
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
PYTHON_EXE ?= python3

# METAL-ONLY CHANGE
# A spare is taken within METAL_SPARE_REACH um of where it is needed, and
# passed over where a supply via pad lies within METAL_SUPPLY_MARGIN um of
# one of its pins. The new wires are routed in a window of the change's pins
# grown by METAL_WINDOW_MARGIN um, and a spare whose pin the router cannot
# reach is given up for the next one, METAL_ATTEMPTS times at most.
METAL_SPARE_REACH = 400
METAL_SUPPLY_MARGIN = 0.5
METAL_WINDOW_MARGIN = 40
METAL_ATTEMPTS = 8
# A pin that the router cannot reach first frees the upper wiring of the nets
# within METAL_NEIGHBOUR_DISTANCE um of it, which is laid again.
METAL_NEIGHBOUR_DISTANCE = 1.0
