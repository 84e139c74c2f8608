# Detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/route_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Long nets rerouted by the router can collect charge again, so check and repair until clean.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_route.rpt]
  puts "route_detail: antenna round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

save_stage routed
