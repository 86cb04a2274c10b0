# FROZEN LAYOUT
# The eco1 change is made in metal on the final revision's routed layout:
# the same cells in the same places, the same clock tree, ports, pins and
# outline, and Metal1 and the top metals of the supply grid as they were.
[frozen]
start = "build/flow/final/final/pxa.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "TopMetal1", "TopMetal2"]
reason = "a metal-only change on the final revision's spare cells, whose masks below Via1 and Metal1 itself are reused"
