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
  set pattern {type: (Horizontal|Vertical) congestion\s*\n[^\n]*\n[^\n]*congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  return [lmap {all direction tracks left bottom right top} [regexp -all -inline $pattern $text] {
    list $tracks $direction $left $bottom $right $top
  }]
}

# Tracks held back on one gcell edge: the share of met1 on an east-west edge, of met2 on a north-south one.
proc held_back {direction width} {
  set layer [expr {$direction eq "Horizontal" ? "met1" : "met2"}]
  set adjustment [lindex $::env(ROUTE_ADJUSTMENTS) [expr {$direction eq "Horizontal" ? 0 : 1}]]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {int(floor($adjustment * $width / $pitch))}]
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

# The incremental router gives up on the last few edges around the repair's new buffers, where a full
# route of the repaired netlist clears most of them. It then stops with edges over the adjusted capacity only
# where physical tracks are free, so an edge counts as overflow beyond what is held back there.
proc overflow_counts {report} {
  set over_share 0
  set overflow 0
  foreach box [overflow_boxes $report] {
    lassign $box tracks direction left bottom right top
    incr over_share $tracks
    incr overflow [expr {max(0, $tracks - [held_back $direction [expr {$right - $left}]])}]
  }
  return [list $over_share $overflow]
}
lassign [overflow_counts $report] over_share overflow
set round 0
while {$over_share > 0 && $round < 3} {
  incr round
  puts "route_global: $over_share tracks over after the repair, routing every net again"
  file delete $report
  global_route -congestion_iterations 100 -congestion_report_file $report -verbose

  # The full route can take a net round another channel where the channels beside the north work banks are
  # full, such as one to u_work_bank0's write data through the twiddle macro's channel (2.4 mm of wire and
  # 1.56 ns of slew at sign-off, runs, Spare cells), so the slews are repaired again on the final routes.
  # Where that repair's buffers leave edges over the physical tracks, every net is routed again.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
  detailed_placement
  check_placement -verbose
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  lassign [overflow_counts $report] over_share overflow
  if {$overflow == 0} {
    break
  }
}
puts "route_global: $over_share tracks over the adjusted capacity, $overflow over the physical tracks"
set handle [open $::env(REPORTS_DIR)/route_overflow.txt w]
puts $handle "overflow $overflow"
puts $handle "over_adjusted $over_share"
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
write_guides $::env(RESULTS_DIR)/route_global.guide
