# FROZEN LAYOUT
# The eco1 change is made in metal on the final revision's routed layout:
# the same cells in the same places, the same clock tree, ports, pins and
# outline, and Metal1 and the top metals of the supply grid as they were.
[frozen]
start = "build/flow/final/final/pxa.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "TopMetal1", "TopMetal2"]
except = ["eco1_*", "u_regs.slow", "spare_65_low_4"]
reason = "a metal-only change on the final revision's spare cells, whose masks below Via1 and Metal1 itself are reused; the exceptions are Via1 cuts, not Metal1 wire: one on the output pin of each spare put to use, whose net is new, and one taken off a freed tie pin, each inside its pin's Metal1 (make check-metal-mask)"
