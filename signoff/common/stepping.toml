# Dolomite-ACQ, metal stepping 1: what the stepping keeps from its revision's final layout

# Only the wires on met1 to met3 and their vias may change. The cells, their places, the base layers, the
# clock tree, the pins and the met4 and met5 layers stay as the revision has them. Logic is not kept, since
# the stepping changes the function, and equiv proves the layout against the changed RTL resynthesized.
[frozen]
start = "$start/final/dolomite_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met4", "via4", "met5"]
reason = "a metal stepping wires spare cells of the base layers on met1 to met3 alone"
