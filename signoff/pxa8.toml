include = "signoff/pxa8.limits.toml"
name = "pxa8"
design = "designs/pxa8.json"

[vars]
run = "pxa8"

[files]
synth = "build/flow/$run/synth/pxa.v"
def = "build/flow/$run/final/pxa.def"
gds = "build/flow/$run/final/pxa.gds"

# OUTLINE
# Fixed at the re-spin's freeze (commit 51b70a3) from flow run 105: die
# 2,983.52 x 1,513.10 um, release 1.4's. The function's routed cells of
# run 086 (1,216,974 um2) over 0.57, plus 2,171,083 um2 of macros, plus the
# die margins, would give about 4,410,000 um2. Four smaller outlines in the
# same column plan overflowed global routing (runs 100 to 102 and 106), so
# the lane streets' wires, not their cells, set the core, and run 105's
# 1,242,347 um2 of routed function cells fill 55.4% of the core less the
# macros (tb/pending, pxa8_outline).
[[goal]]
figure = "die_area_um2"
max = 4515000

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pxa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxa_shift.sdc"]

# POWER

[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["laser_trig"]
reason = "the laser trigger is an asynchronous input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode hands the reset ports straight to the flip-flops, bypassing the synchronizers"

[[crossing]]
scheme = "other"
from = ["smp_valid", "smp_push", "smp_data", "pix_ready", "apb_psel", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
reason = "scan test holds the functional inputs still while the chains shift and through each capture, so in shift mode they carry no data and the shift constraints bound their wires alone; the functional mode times them against their clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_core_reset.stage1"]
reason = "four-phase request and acknowledge of the APB crossing, and the core's in-reset level, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_wdata", "u_regs.response_rdata", "u_regs.response_error"]
reason = "held stable while the request or acknowledge that the other side synchronizes is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, so the byte address bits are ignored; a transfer starts in its setup phase and always takes wait states, so the access phase needs no decoding"

# DECKS
# A run of this file takes the kit's main and extra DRC rules. The whole
# sign-off runs signoff/pxa8-main-rules.toml, which leaves the extra rules out as a
# release of this size does, and signoff/pxa8-extra.toml runs them on a layout in
# a drc run of their own.
