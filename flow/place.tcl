# Global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give the placer the router's share of each layer. East-west wires have only met1 and met3 in the band, so
# the placer must spread cells where those would crowd.
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# spread the cells by timing and wire, with room for routes
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
