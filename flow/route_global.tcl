# Global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# hold back part of each layer for the router's own detours
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only while edges overflow, so an old report goes first.
proc overflow_boxes {report} {
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  return [lmap {all tracks left bottom right top} [regexp -all -inline $pattern $text] {
    list $tracks $left $bottom $right $top
  }]
}
set report $::env(REPORTS_DIR)/congestion.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $report -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on routed wires, then legalize and route again what the repair touched
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
file delete $report
global_route -end_incremental -congestion_report_file $report

# count the tracks by which edges overflow, for the flow's own check
set overflow 0
foreach box [overflow_boxes $report] {
  incr overflow [lindex $box 0]
}
set handle [open $::env(REPORTS_DIR)/route_overflow.txt w]
puts $handle "overflow $overflow"
close $handle
puts "route_global: overflow $overflow tracks"

# add diodes where a net's metal would collect too much charge before the gate is joined
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage route_global
write_def $::env(RESULTS_DIR)/route_global.def
