# SRAM input flop extraction

set out $::env(OUT)
set cells $::env(CELLS)
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
file mkdir $out

drc off
crashbackups stop
addpath $library

# Write the .ext files to the build folder, because Magic otherwise puts them next to the kit's own cells.
extract path $out
extract style ngspice()
extract do capacitance
extract do coupling
extract no resistance
extract no length
extract no adjust

ext2spice lvs
ext2spice hierarchy on
ext2spice format ngspice
ext2spice scale off
ext2spice cthresh 0
ext2spice subcircuit on
ext2spice subcircuit top on

# extract each cell from the macro's own layout
foreach cell $cells {
    load $cell -silent
    select top cell
    extract all
    ext2spice -p $out -o $out/$cell.spice $cell
    puts "memchar: extracted $cell to $out/$cell.spice"
}

quit -noprompt
