include = "signoff/pxa.limits.toml"
name = "pxa-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth/pxa.v"
def = "build/flow/$variant/final/pxa.def"
gds = "build/flow/$variant/final/pxa.gds"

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
