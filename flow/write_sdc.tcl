# Constraints of one mode, as the routed block reads them

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

# The port budgets then count from a named register near the clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

file mkdir [file dirname $::env(MODE_OUTPUT)]
write_sdc -no_timestamp $::env(MODE_OUTPUT)
puts "write_sdc: wrote $::env(MODE_OUTPUT)"
