# FROZEN OUTLINE
# The lp revision is laid out again on all layers from its RTL, in the base
# revision's outline with its signal pins and pin order, as the final
# revision is.
[frozen]
start = "build/flow/base/final/pxa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the lp revision keeps the base revision's ports, pin positions and outline, and may move everything inside"

# POWER
# Workload power at least 10% under the eco1 revision's 60.67 mW (flow run
# 068, sign-off's power check on the same workload and settings)
[[goal]]
figure = "power_mw"
max = 54.6
