# SRAM macro parasitic extraction

set macro $::env(MACRO)
set out $::env(OUT)
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
file mkdir $out

# read the kit layout
drc off
crashbackups stop
addpath $library
load $macro -silent
select top cell
puts "memchar: loaded $macro ([box values])"

# extract with substrate and coupling capacitance
# Write the .ext files to the build folder, because Magic otherwise puts them next to the kit's own cells.
extract path $out
extract style ngspice()
extract do capacitance
extract do coupling
extract no resistance
extract no length
extract no adjust
extract all
puts "memchar: extracted"

# write one subcircuit per layout cell
ext2spice lvs
ext2spice hierarchy on
ext2spice format ngspice
ext2spice scale off
ext2spice cthresh 0
ext2spice subcircuit on
ext2spice subcircuit top on
ext2spice -p $out -o $out/$macro.ext.spice $macro
puts "memchar: wrote $out/$macro.ext.spice"

quit -noprompt
