# FROZEN OUTLINE
[frozen]
start = "build/flow/base/final/pxa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's ports, pin positions and outline, and may move everything inside"
