# Clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/placed.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# keep tie cells off their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# build both trees from clock buffers alone
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
# The tree builder can't connect a dont_touch flop, so the spare flops are freed for it and kept again after.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_m* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr full {*}$::env(CTS_OPTIONS)
report_cts
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# time the built tree, with the port budgets now counted from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair setup at the slow corner and hold at the fast one
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 3 -format end
}
report_design_area

save_stage cts
