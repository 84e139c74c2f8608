# Flat netlist of one extracted cell

drc off
crashbackups stop
addpath $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
load $::env(CELL) -silent

# read the hierarchical extraction and flatten it, with every capacitor kept
extract path $::env(EXTRACTED)
ext2spice hierarchy off
ext2spice format ngspice
ext2spice scale off
ext2spice cthresh 0
ext2spice subcircuit top on
ext2spice -p $::env(EXTRACTED) -o $::env(OUT) $::env(CELL)
puts "memchar: flattened $::env(CELL) to $::env(OUT)"
quit -noprompt
