# Tool command lines

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# placement and routing, one Tcl script a stage
LAYOUT = laypnr -exit

# equivalence of the flow's last netlist with the RTL
REFERENCE = gatesyn ref
PROVE = eqcheck --config
