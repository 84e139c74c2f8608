# Global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# spread the cells by timing and wire, with room for routes
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
