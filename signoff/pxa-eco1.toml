# FROZEN OUTLINE
# The eco1 revision is laid out on all layers from its RTL, in the base
# revision's outline with its signal pins and pin order, as the final
# revision is.
[frozen]
start = "build/flow/base/final/pxa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the eco1 revision keeps the base revision's ports, pin positions and outline, and may move everything inside"
