# Nets that layout made (buffers, inverted copies) and the synthesized nets
# of the same function that stand for them in the changed netlist. Found by
# random simulation of both netlists; the equivalence checks prove the
# result.
net35877 _014924_
net16146 _001853_
net40052 _038117_
net13013 _001853_
net25685 _001853_
