# Repair and legalization

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/stitched.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# keep the spare flops, now in their chains, from repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_m* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Give every port that switches a buffer of its own, between the pin and the logic. Later repairs remove
# a buffer that costs time, and once left a reset port on its synchronizer's flops, so the input buffers
# are kept. Output buffers stay free to grow for the board's load.
buffer_ports
foreach port [all_inputs -no_clocks] {
  set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
  if {[llength $pins] != 1} continue
  set cell [get_cells -of_objects $pins]
  if {[string match *buf* [get_property [get_lib_cells -of_objects $cell] name]]} {
    set_dont_touch $cell
  }
}

# Buffer slew, load and fan-out, scan_en and test_mode included, although case analysis holds them.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The partial blockages that keep room for the later change have shaped the global placement. Drop them now,
# since the legalizer takes them as hard and the taps under them as misplaced.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# legalize before timing repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the placed timing at the slow corner
report_worst_slack -max
report_tns
foreach clock {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 100000 \
    > $::env(REPORTS_DIR)/placed_endpoints_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout} -digits 3 \
    > $::env(REPORTS_DIR)/placed_paths_$clock.rpt
}
report_design_area

save_stage placed
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
