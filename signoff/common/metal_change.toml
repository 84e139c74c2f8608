# Dolomite-ACQ, metal-only trial on the second revision: what the change keeps from the second revision's layout

# Only the wires on met1 to met3 and their vias may change: the cells, their places, the base layers, the
# clock tree, the pins and the met4 and met5 layers stay as the second revision has them. Logic is not kept:
# sign-off takes the spare flop that becomes a clone of a register as a changed register, not as a
# logic-neutral clone, although equiv proves the trial equal to the second revision's netlist.
[frozen]
start = "$start/final/dolomite_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met4", "via4", "met5"]
reason = "a metal-only change wires spare cells of the base layers on met1 to met3 alone"
