# Timing model at one corner

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

file mkdir [file dirname $::env(MODEL_FILE)]
# the library is named after its file: design, speed grade and corner
write_timing_model -library_name [file rootname [file tail $::env(MODEL_FILE)]] $::env(MODEL_FILE)
puts "timing_model: wrote $::env(MODEL_FILE)"
