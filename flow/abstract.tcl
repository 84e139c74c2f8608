# Abstract and constraints of the block

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/final.odb

file mkdir [file dirname $::env(ABSTRACT_FILE)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
puts "abstract: wrote $::env(ABSTRACT_FILE)"
